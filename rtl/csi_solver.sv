// LDL^H factorization of the normalized 4x4 covariance and forward substitution for L^-1.
module csi_solver
  import csi_pkg::*;
(
  input  logic                 clk,               // gated solver clock
  input  logic                 reset,
  input  logic                 take,
  input  logic [2:0]           take_lane,
  input  logic [2:0]           take_hypothesis,
  input  logic [3:0]           take_subband,
  input  logic [LANES*64-1:0]  rn_diag_all,
  input  logic [LANES*192-1:0] rn_off_all,
  input  logic [LANES*5-1:0]   rn_exponent_all,
  output logic                 ld_request,        // rows 0 and 1 on steps 37 and 38 after the take
  output logic                 ld_write,
  output logic [7:0]           ld_address,
  output logic [255:0]         ld_data,
  output logic                 recip_request,
  output logic [31:0]          recip_value,
  input  logic                 recip_valid,
  input  logic [15:0]          recip_mantissa,
  input  logic [5:0]           recip_exponent,
  output logic                 solver_busy        // from the cycle after the take to the last row write
);

  // A matrix is finished 38 cycles after its take, before the next take can come, so matrices
  // never overlap and one set of registers holds the matrix in work.
  localparam logic [5:0] CAPTURE_STEP = 6'd1;
  localparam logic [5:0] LAST_STEP = 6'd38;

  // OPERAND A SOURCES
  localparam logic [3:0] A_OFF10 = 4'd0;
  localparam logic [3:0] A_OFF20 = 4'd1;
  localparam logic [3:0] A_OFF30 = 4'd2;
  localparam logic [3:0] A_OFF21 = 4'd3;
  localparam logic [3:0] A_OFF31 = 4'd4;
  localparam logic [3:0] A_OFF32 = 4'd5;
  localparam logic [3:0] A_LOWER21 = 4'd6;
  localparam logic [3:0] A_LOWER31 = 4'd7;
  localparam logic [3:0] A_LOWER32 = 4'd8;

  // OPERAND B SOURCES
  localparam logic [3:0] B_RECIP = 4'd0;   // mantissa straight from the reciprocal
  localparam logic [3:0] B_RM0 = 4'd1;
  localparam logic [3:0] B_RM1 = 4'd2;
  localparam logic [3:0] B_LOWER10 = 4'd3;
  localparam logic [3:0] B_LOWER20 = 4'd4;
  localparam logic [3:0] B_LOWER30 = 4'd5;
  localparam logic [3:0] B_LOWER21 = 4'd6;
  localparam logic [3:0] B_LOWER31 = 4'd7;
  localparam logic [3:0] B_LOWER32 = 4'd8;

  // PRESETS
  localparam logic [3:0] P_ZERO = 4'd0;
  localparam logic [3:0] P_DIAG1 = 4'd1;     // shifted left by 12
  localparam logic [3:0] P_DIAG2 = 4'd2;     // full width
  localparam logic [3:0] P_DIAG3 = 4'd3;     // full width
  localparam logic [3:0] P_OFF21 = 4'd4;     // shifted left by 12
  localparam logic [3:0] P_OFF31 = 4'd5;
  localparam logic [3:0] P_OFF32 = 4'd6;
  localparam logic [3:0] P_LOWER20 = 4'd7;
  localparam logic [3:0] P_LOWER30 = 4'd8;
  localparam logic [3:0] P_LOWER31 = 4'd9;
  localparam logic [3:0] P_PARTIAL = 4'd10;  // full width

  // RESULT MODES
  localparam logic [2:0] M_NONE = 3'd0;
  localparam logic [2:0] M_FACTOR = 3'd1;    // L, shift p + 2, 16 bits
  localparam logic [2:0] M_UPDATE = 3'd2;    // W, shift 12, 18 bits
  localparam logic [2:0] M_INVERSE = 3'd3;   // L^-1, shift 12, 16 bits
  localparam logic [2:0] M_PIVOT = 3'd4;     // d, shift 12, 1 to 32767
  localparam logic [2:0] M_PARTIAL = 3'd5;   // exact sum kept for a later term

  // RESULT REGISTERS
  localparam logic [3:0] T_NONE = 4'd0;
  localparam logic [3:0] T_LOWER10 = 4'd1;
  localparam logic [3:0] T_LOWER20 = 4'd2;
  localparam logic [3:0] T_LOWER30 = 4'd3;
  localparam logic [3:0] T_LOWER21 = 4'd4;
  localparam logic [3:0] T_LOWER31 = 4'd5;
  localparam logic [3:0] T_LOWER32 = 4'd6;
  localparam logic [3:0] T_OFF21 = 4'd7;
  localparam logic [3:0] T_OFF31 = 4'd8;
  localparam logic [3:0] T_OFF32 = 4'd9;
  localparam logic [3:0] T_DIAG2 = 4'd10;
  localparam logic [3:0] T_DIAG3 = 4'd11;
  localparam logic [3:0] T_PARTIAL = 4'd12;
  localparam logic [3:0] T_PIVOT = 4'd13;

  typedef struct packed {
    logic [3:0] a_source;
    logic [3:0] b_source;
    logic       b_limit;          // -32768 read as -32767, so that the product is -L^-1 exactly
    logic       conjugate;        // A conj(B)
    logic [3:0] preset;
    logic       negate_preset;
    logic       negate_product;
    logic [2:0] mode;
    logic [3:0] target;
    logic [1:0] column;           // column of an L result or of a pivot
  } operation_t;

  localparam operation_t IDLE = '{A_OFF10, B_RECIP, 1'b0, 1'b0, P_ZERO, 1'b0, 1'b0, M_NONE, T_NONE, 2'd0};

  // SCHEDULE
  // One operation is issued per step. Its products are formed on the issue step, summed with the
  // preset on the next and narrowed into the result register on the one after, so a result can be
  // an operand three steps after its issue. Each pivot goes to the reciprocal on the step after it
  // is narrowed, and the mantissa comes back four steps later.
  //
  // W[i][0] is Rn[i][0]. Linv[i][i-1] = sat(-L[i][i-1]) is not stored: the row write negates L,
  // and the products L x Linv[k][j] take B = L[k][j] limited to -32767 with the product added.
  // Linv20, Linv30 and Linv31 replace L20, L30 and L31 once these are no longer read.
  function automatic operation_t schedule(input logic [5:0] step);
    case (step)
      //                A          B           limit conj  preset     -pre  -prod mode        target     column
      6'd6:  schedule = '{A_OFF10,   B_RECIP,   1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  T_LOWER10, 2'd0};
      6'd7:  schedule = '{A_OFF20,   B_RM0,     1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  T_LOWER20, 2'd0};
      6'd8:  schedule = '{A_OFF30,   B_RM0,     1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  T_LOWER30, 2'd0};
      6'd9:  schedule = '{A_OFF10,   B_LOWER10, 1'b0, 1'b1, P_DIAG1,   1'b0, 1'b1, M_PIVOT,   T_PIVOT,   2'd1};
      6'd10: schedule = '{A_OFF20,   B_LOWER10, 1'b0, 1'b1, P_OFF21,   1'b0, 1'b1, M_UPDATE,  T_OFF21,   2'd0};
      6'd11: schedule = '{A_OFF30,   B_LOWER10, 1'b0, 1'b1, P_OFF31,   1'b0, 1'b1, M_UPDATE,  T_OFF31,   2'd0};
      6'd12: schedule = '{A_OFF20,   B_LOWER20, 1'b0, 1'b1, P_DIAG2,   1'b0, 1'b1, M_PARTIAL, T_DIAG2,   2'd0};
      6'd13: schedule = '{A_OFF30,   B_LOWER30, 1'b0, 1'b1, P_DIAG3,   1'b0, 1'b1, M_PARTIAL, T_DIAG3,   2'd0};
      6'd14: schedule = '{A_OFF30,   B_LOWER20, 1'b0, 1'b1, P_OFF32,   1'b0, 1'b1, M_PARTIAL, T_PARTIAL, 2'd0};
      6'd16: schedule = '{A_OFF21,   B_RECIP,   1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  T_LOWER21, 2'd1};
      6'd17: schedule = '{A_OFF31,   B_RM1,     1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  T_LOWER31, 2'd1};
      6'd19: schedule = '{A_OFF21,   B_LOWER21, 1'b0, 1'b1, P_DIAG2,   1'b0, 1'b1, M_PIVOT,   T_PIVOT,   2'd2};
      6'd20: schedule = '{A_OFF31,   B_LOWER21, 1'b0, 1'b1, P_PARTIAL, 1'b0, 1'b1, M_UPDATE,  T_OFF32,   2'd0};
      6'd21: schedule = '{A_LOWER21, B_LOWER10, 1'b1, 1'b0, P_LOWER20, 1'b1, 1'b0, M_INVERSE, T_LOWER20, 2'd0};
      6'd22: schedule = '{A_OFF31,   B_LOWER31, 1'b0, 1'b1, P_DIAG3,   1'b0, 1'b1, M_PARTIAL, T_DIAG3,   2'd0};
      6'd23: schedule = '{A_LOWER31, B_LOWER10, 1'b1, 1'b0, P_LOWER30, 1'b1, 1'b0, M_PARTIAL, T_PARTIAL, 2'd0};
      6'd26: schedule = '{A_OFF32,   B_RECIP,   1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  T_LOWER32, 2'd2};
      6'd29: schedule = '{A_OFF32,   B_LOWER32, 1'b0, 1'b1, P_DIAG3,   1'b0, 1'b1, M_PIVOT,   T_PIVOT,   2'd3};
      6'd30: schedule = '{A_LOWER32, B_LOWER21, 1'b1, 1'b0, P_LOWER31, 1'b1, 1'b0, M_INVERSE, T_LOWER31, 2'd0};
      6'd31: schedule = '{A_LOWER32, B_LOWER20, 1'b0, 1'b0, P_PARTIAL, 1'b0, 1'b1, M_INVERSE, T_LOWER30, 2'd0};
      default: schedule = IDLE;
    endcase
  endfunction

  // MATRIX REGISTERS
  logic [14:0]        diag1;                      // Rn11
  logic signed [35:0] diag2;                      // Rn22 << 12, then its partial sum
  logic signed [35:0] diag3;
  logic signed [15:0] off10_i, off10_q;           // W10 = Rn10
  logic signed [15:0] off20_i, off20_q;
  logic signed [15:0] off30_i, off30_q;
  logic signed [17:0] off21_i, off21_q;           // Rn21, then W21
  logic signed [17:0] off31_i, off31_q;
  logic signed [17:0] off32_i, off32_q;
  logic signed [35:0] partial_i, partial_q;       // W32 and Linv30 partial sums
  logic signed [15:0] lower10_i, lower10_q;       // L in Q12
  logic signed [15:0] lower20_i, lower20_q;       // L20, then Linv20
  logic signed [15:0] lower30_i, lower30_q;       // L30, then Linv30
  logic signed [15:0] lower21_i, lower21_q;
  logic signed [15:0] lower31_i, lower31_q;       // L31, then Linv31
  logic signed [15:0] lower32_i, lower32_q;
  logic [14:0]        pivot;
  logic [3:0]         floors;
  logic [4:0]         exponent;
  logic [14:0]        rm [4];
  logic [3:0]         p [4];

  // STEP COUNTER
  logic [5:0] step;
  logic [5:0] step_next;
  logic       capture;
  logic [2:0] capture_lane;

  always_comb begin
    if (take) begin
      step_next = CAPTURE_STEP;
    end else if (step == LAST_STEP || step == 6'd0) begin
      step_next = 6'd0;
    end else begin
      step_next = step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 6'd0;
    end else begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      solver_busy <= 1'b0;
    end else begin
      solver_busy <= step_next != 6'd0;
    end
  end

  assign capture = step == CAPTURE_STEP;

  // STAGE CONTROLS
  // Each stage's controls are decoded a step ahead and registered, so that no decoding lies in
  // the arithmetic paths.
  operation_t issue_next;
  operation_t sum_next;
  operation_t result_next;

  assign issue_next = schedule(step_next);
  assign sum_next = schedule(step);
  assign result_next = schedule(step - 6'd1);

  logic [8:0]  a_select;
  logic [8:0]  b_select;
  logic        b_limit;
  logic        conjugate;
  logic [10:0] preset_select;
  logic        negate_preset;
  logic        negate_product;
  logic [3:0]  result_target;
  logic [1:0]  result_column;
  logic [4:0]  result_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_select <= 9'd0;
      b_select <= 9'd0;
      b_limit <= 1'b0;
      conjugate <= 1'b0;
      preset_select <= 11'd1;
      negate_preset <= 1'b0;
      negate_product <= 1'b0;
      result_target <= T_NONE;
      result_column <= 2'd0;
      result_shift <= 5'd12;
    end else begin
      a_select <= 9'd1 << issue_next.a_source;
      b_select <= 9'd1 << issue_next.b_source;
      b_limit <= issue_next.b_limit;
      conjugate <= sum_next.conjugate;
      preset_select <= 11'd1 << sum_next.preset;
      negate_preset <= sum_next.negate_preset;
      negate_product <= sum_next.negate_product;
      result_target <= result_next.target;
      result_column <= result_next.column;
      result_shift <= result_next.mode == M_FACTOR ? 5'(p[result_next.column]) + 5'd2 : 5'd12;
    end
  end

  // MATRIX ADDRESS
  logic [2:0] hypothesis;
  logic [3:0] subband;

  always_ff @(posedge clk) begin
    if (take) begin
      capture_lane <= take_lane;
      hypothesis <= take_hypothesis;
      subband <= take_subband;
    end
  end

  // LANE SELECT
  // The lane holds its matrix through the step after the take, so the lane number is registered
  // first and the wide multiplexer gets a cycle of its own.
  logic [63:0]  lane_diag;
  logic [191:0] lane_off;
  logic [4:0]   lane_exponent;

  always_comb begin
    lane_diag = rn_diag_all[63:0];
    lane_off = rn_off_all[191:0];
    lane_exponent = rn_exponent_all[4:0];
    for (int l = 1; l < LANES; l++) begin
      if (capture_lane == 3'(l)) begin
        lane_diag = rn_diag_all[64 * l +: 64];
        lane_off = rn_off_all[192 * l +: 192];
        lane_exponent = rn_exponent_all[5 * l +: 5];
      end
    end
  end

  // OPERANDS
  // The selects are one-hot, so each operand is a plain AND-OR of its sources.
  logic [35:0] a_sources [9];
  logic [31:0] b_sources [9];
  logic [35:0] a_word;
  logic [31:0] b_word;

  assign a_sources[A_OFF10] = {18'(off10_i), 18'(off10_q)};
  assign a_sources[A_OFF20] = {18'(off20_i), 18'(off20_q)};
  assign a_sources[A_OFF30] = {18'(off30_i), 18'(off30_q)};
  assign a_sources[A_OFF21] = {off21_i, off21_q};
  assign a_sources[A_OFF31] = {off31_i, off31_q};
  assign a_sources[A_OFF32] = {off32_i, off32_q};
  assign a_sources[A_LOWER21] = {18'(lower21_i), 18'(lower21_q)};
  assign a_sources[A_LOWER31] = {18'(lower31_i), 18'(lower31_q)};
  assign a_sources[A_LOWER32] = {18'(lower32_i), 18'(lower32_q)};

  assign b_sources[B_RECIP] = {recip_mantissa, 16'd0};
  assign b_sources[B_RM0] = {1'b0, rm[0], 16'd0};
  assign b_sources[B_RM1] = {1'b0, rm[1], 16'd0};
  assign b_sources[B_LOWER10] = {lower10_i, lower10_q};
  assign b_sources[B_LOWER20] = {lower20_i, lower20_q};
  assign b_sources[B_LOWER30] = {lower30_i, lower30_q};
  assign b_sources[B_LOWER21] = {lower21_i, lower21_q};
  assign b_sources[B_LOWER31] = {lower31_i, lower31_q};
  assign b_sources[B_LOWER32] = {lower32_i, lower32_q};

  always_comb begin
    a_word = 36'd0;
    b_word = 32'd0;
    for (int k = 0; k < 9; k++) begin
      a_word = a_word | (a_sources[k] & {36{a_select[k]}});
      b_word = b_word | (b_sources[k] & {32{b_select[k]}});
    end
  end

  logic signed [17:0] a_i, a_q;
  logic signed [15:0] b_i, b_q;
  logic signed [15:0] b_select_i, b_select_q;

  assign {a_i, a_q} = a_word;
  assign {b_select_i, b_select_q} = b_word;
  assign b_i = limit(b_select_i, b_limit);
  assign b_q = limit(b_select_q, b_limit);

  // PRODUCTS
  // Each 18x16 product is formed as two 18x8 halves, registered here and added in the next step.
  logic signed [25:0] ii_low, ii_high;
  logic signed [25:0] qq_low, qq_high;
  logic signed [25:0] iq_low, iq_high;
  logic signed [25:0] qi_low, qi_high;

  always_ff @(posedge clk) begin
    ii_low <= 26'(a_i * $signed({1'b0, b_i[7:0]}));
    ii_high <= 26'(a_i * $signed(b_i[15:8]));
    qq_low <= 26'(a_q * $signed({1'b0, b_q[7:0]}));
    qq_high <= 26'(a_q * $signed(b_q[15:8]));
    iq_low <= 26'(a_i * $signed({1'b0, b_q[7:0]}));
    iq_high <= 26'(a_i * $signed(b_q[15:8]));
    qi_low <= 26'(a_q * $signed({1'b0, b_i[7:0]}));
    qi_high <= 26'(a_q * $signed(b_i[15:8]));
  end

  // PRESET
  logic [71:0] preset_sources [11];
  logic [71:0] preset_word;
  logic signed [35:0] preset_i, preset_q;

  assign preset_sources[P_ZERO] = 72'd0;
  assign preset_sources[P_DIAG1] = {36'(diag1) << 12, 36'd0};
  assign preset_sources[P_DIAG2] = {diag2, 36'd0};
  assign preset_sources[P_DIAG3] = {diag3, 36'd0};
  assign preset_sources[P_OFF21] = {shift12(off21_i), shift12(off21_q)};
  assign preset_sources[P_OFF31] = {shift12(off31_i), shift12(off31_q)};
  assign preset_sources[P_OFF32] = {shift12(off32_i), shift12(off32_q)};
  assign preset_sources[P_LOWER20] = {shift12(18'(lower20_i)), shift12(18'(lower20_q))};
  assign preset_sources[P_LOWER30] = {shift12(18'(lower30_i)), shift12(18'(lower30_q))};
  assign preset_sources[P_LOWER31] = {shift12(18'(lower31_i)), shift12(18'(lower31_q))};
  assign preset_sources[P_PARTIAL] = {partial_i, partial_q};

  always_comb begin
    preset_word = 72'd0;
    for (int k = 0; k < 11; k++) begin
      preset_word = preset_word | (preset_sources[k] & {72{preset_select[k]}});
    end
  end

  assign {preset_i, preset_q} = preset_word;

  // SUM
  // A negated term enters as its complement, and the carries that complete the negations are
  // gathered into one small constant, so that each sum is a single multi-operand addition.
  logic               negate_ii, negate_qq, negate_qi, negate_iq;
  logic signed [35:0] carry_i, carry_q;

  assign negate_ii = negate_product;
  assign negate_qq = ~(conjugate ^ negate_product);
  assign negate_qi = negate_product;
  assign negate_iq = conjugate ^ negate_product;

  assign carry_i = 36'(negate_preset) + 36'(negate_ii) * 36'sd257 + 36'(negate_qq) * 36'sd257;
  assign carry_q = 36'(negate_preset) + 36'(negate_qi) * 36'sd257 + 36'(negate_iq) * 36'sd257;

  logic signed [35:0] accumulator_i, accumulator_q;

  always_ff @(posedge clk) begin
    accumulator_i <= (preset_i ^ {36{negate_preset}})
                     + (term(ii_high, negate_ii) <<< 8) + term(ii_low, negate_ii)
                     + (term(qq_high, negate_qq) <<< 8) + term(qq_low, negate_qq)
                     + carry_i;
    accumulator_q <= (preset_q ^ {36{negate_preset}})
                     + (term(qi_high, negate_qi) <<< 8) + term(qi_low, negate_qi)
                     + (term(iq_high, negate_iq) <<< 8) + term(iq_low, negate_iq)
                     + carry_q;
  end

  // NARROWING
  logic signed [35:0] rounded_i, rounded_q;

  assign rounded_i = round_shift(accumulator_i, result_shift);
  assign rounded_q = round_shift(accumulator_q, result_shift);

  logic signed [15:0] narrow16_i, narrow16_q;
  logic signed [17:0] narrow18_i, narrow18_q;
  logic [14:0]        pivot_value;
  logic               pivot_floor;

  assign narrow16_i = 16'(saturate(rounded_i, 5'd16));
  assign narrow16_q = 16'(saturate(rounded_q, 5'd16));
  assign narrow18_i = 18'(saturate(rounded_i, 5'd18));
  assign narrow18_q = 18'(saturate(rounded_q, 5'd18));
  assign pivot_floor = rounded_i < 36'sd1;

  always_comb begin
    if (pivot_floor) begin
      pivot_value = 15'd1;
    end else if (rounded_i > 36'sd32767) begin
      pivot_value = 15'd32767;
    end else begin
      pivot_value = 15'(rounded_i);
    end
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (capture) begin
      diag1 <= lane_diag[30:16];
      diag2 <= 36'(lane_diag[46:32]) <<< 12;
      diag3 <= 36'(lane_diag[62:48]) <<< 12;
      {off10_q, off10_i} <= lane_off[31:0];
      {off20_q, off20_i} <= lane_off[63:32];
      {off30_q, off30_i} <= lane_off[127:96];
      off21_i <= 18'(signed'(lane_off[79:64]));
      off21_q <= 18'(signed'(lane_off[95:80]));
      off31_i <= 18'(signed'(lane_off[143:128]));
      off31_q <= 18'(signed'(lane_off[159:144]));
      off32_i <= 18'(signed'(lane_off[175:160]));
      off32_q <= 18'(signed'(lane_off[191:176]));
      exponent <= lane_exponent;
    end else begin
      case (result_target)
        T_LOWER10: {lower10_i, lower10_q} <= {narrow16_i, narrow16_q};
        T_LOWER20: {lower20_i, lower20_q} <= {narrow16_i, narrow16_q};
        T_LOWER30: {lower30_i, lower30_q} <= {narrow16_i, narrow16_q};
        T_LOWER21: {lower21_i, lower21_q} <= {narrow16_i, narrow16_q};
        T_LOWER31: {lower31_i, lower31_q} <= {narrow16_i, narrow16_q};
        T_LOWER32: {lower32_i, lower32_q} <= {narrow16_i, narrow16_q};
        T_OFF21: {off21_i, off21_q} <= {narrow18_i, narrow18_q};
        T_OFF31: {off31_i, off31_q} <= {narrow18_i, narrow18_q};
        T_OFF32: {off32_i, off32_q} <= {narrow18_i, narrow18_q};
        T_DIAG2: diag2 <= accumulator_i;
        T_DIAG3: diag3 <= accumulator_i;
        T_PARTIAL: {partial_i, partial_q} <= {accumulator_i, accumulator_q};
        default: ;
      endcase
    end
  end

  // PIVOTS
  // Rn00 needs no arithmetic and goes to the reciprocal on the step after the capture.
  always_ff @(posedge clk) begin
    if (capture) begin
      pivot <= lane_diag[14:0] == 15'd0 ? 15'd1 : lane_diag[14:0];
      floors <= {3'b000, lane_diag[14:0] == 15'd0};
    end else if (result_target == T_PIVOT) begin
      pivot <= pivot_value;
      floors[result_column] <= pivot_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recip_request <= 1'b0;
    end else begin
      recip_request <= capture | (result_target == T_PIVOT);
    end
  end

  assign recip_value = {17'd0, pivot};

  // RECIPROCALS
  logic [1:0] recip_column;
  logic       recip_return;

  always_comb begin
    recip_return = 1'b1;
    recip_column = 2'd0;
    case (step)
      6'd6: recip_column = 2'd0;
      6'd16: recip_column = 2'd1;
      6'd26: recip_column = 2'd2;
      6'd36: recip_column = 2'd3;
      default: recip_return = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (recip_return) begin
      rm[recip_column] <= recip_mantissa[14:0];
      p[recip_column] <= recip_exponent[3:0];
    end
  end

  // ROW WRITES
  logic ld_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      ld_request <= 1'b0;
    end else begin
      ld_request <= step == LAST_STEP - 6'd2 || step == LAST_STEP - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ld_row <= 1'b0;
    end else begin
      ld_row <= step == LAST_STEP - 6'd1;
    end
  end

  assign ld_write = ld_request;
  assign ld_address = {hypothesis, subband, ld_row};

  logic [255:0] row0;
  logic [255:0] row1;

  assign row0 = {1'b0, rm[3], 1'b0, rm[2], 1'b0, rm[1], 1'b0, rm[0],
                 negate_saturate(lower32_q), negate_saturate(lower32_i),
                 lower31_q, lower31_i,
                 lower30_q, lower30_i,
                 negate_saturate(lower21_q), negate_saturate(lower21_i),
                 lower20_q, lower20_i,
                 negate_saturate(lower10_q), negate_saturate(lower10_i)};
  assign row1 = {228'd0, floors, 3'd0, exponent, p[3], p[2], p[1], p[0]};
  assign ld_data = ld_row ? row1 : row0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      take_when_idle: assert (!take || step == 6'd0);
      reciprocal_in_time: assert (!recip_return || (recip_valid && recip_mantissa[15] == 1'b0 && recip_exponent < 6'd16));
    end
  end

  // FUNCTIONS
  function automatic logic signed [15:0] limit(input logic signed [15:0] value, input logic enable);
    limit = enable && value == -16'sd32768 ? -16'sd32767 : value;
  endfunction

  function automatic logic signed [35:0] shift12(input logic signed [17:0] value);
    shift12 = 36'(value) <<< 12;
  endfunction

  function automatic logic signed [35:0] term(input logic signed [25:0] value, input logic negate);
    term = 36'(value) ^ {36{negate}};
  endfunction

  // Round half away from zero: add half, less one for a negative value, then shift.
  function automatic logic signed [35:0] round_shift(input logic signed [35:0] value, input logic [4:0] amount);
    logic signed [35:0] half;
    half = (36'sd1 <<< (amount - 5'd1)) - 36'(value[35]);
    round_shift = (value + half) >>> amount;
  endfunction

  function automatic logic signed [35:0] saturate(input logic signed [35:0] value, input logic [4:0] width);
    logic signed [35:0] high;
    high = (36'sd1 <<< (width - 5'd1)) - 36'sd1;
    if (value > high) begin
      saturate = high;
    end else if (value < -high - 36'sd1) begin
      saturate = -high - 36'sd1;
    end else begin
      saturate = value;
    end
  endfunction

  function automatic logic [15:0] negate_saturate(input logic signed [15:0] value);
    negate_saturate = value == -16'sd32768 ? 16'sd32767 : -value;
  endfunction

endmodule
