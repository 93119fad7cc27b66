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
  output logic                 ld_request,        // rows 0 and 1, 37 and 38 cycles after the take
  output logic                 ld_write,
  output logic [7:0]           ld_address,
  output logic [255:0]         ld_data,
  output logic                 recip_request,
  output logic [31:0]          recip_value,
  input  logic                 recip_valid,
  input  logic [15:0]          recip_mantissa,
  input  logic [5:0]           recip_exponent,
  output logic                 solver_busy,       // from the cycle after the take to the last row write
  output logic [7:0]           saturated          // per hypothesis, an L or L^-1 narrowing saturated
);

  // A matrix is finished 38 cycles after its take, before the next take can come, so matrices
  // never overlap and one set of registers holds the matrix in work.
  localparam logic [5:0] CAPTURE_STEP = 6'd1;
  localparam logic [5:0] LAST_STEP = 6'd38;

  // OPERAND A SOURCES
  localparam logic [3:0] A_W10 = 4'd0;
  localparam logic [3:0] A_W20 = 4'd1;
  localparam logic [3:0] A_W30 = 4'd2;
  localparam logic [3:0] A_W21 = 4'd3;
  localparam logic [3:0] A_W31 = 4'd4;
  localparam logic [3:0] A_W32 = 4'd5;
  localparam logic [3:0] A_L21 = 4'd6;
  localparam logic [3:0] A_L31 = 4'd7;
  localparam logic [3:0] A_L32 = 4'd8;

  // OPERAND B SOURCES
  // A reciprocal mantissa goes to both multipliers, as the real factor of both parts of W.
  localparam logic [3:0] B_RECIP = 4'd0;
  localparam logic [3:0] B_RM0 = 4'd1;
  localparam logic [3:0] B_RM1 = 4'd2;
  localparam logic [3:0] B_L10 = 4'd3;
  localparam logic [3:0] B_L20 = 4'd4;
  localparam logic [3:0] B_L30 = 4'd5;
  localparam logic [3:0] B_L21 = 4'd6;
  localparam logic [3:0] B_L31 = 4'd7;
  localparam logic [3:0] B_L32 = 4'd8;

  // PRESETS
  localparam logic [3:0] P_ZERO = 4'd0;
  localparam logic [3:0] P_DIAG1 = 4'd1;     // shifted left by 12
  localparam logic [3:0] P_DIAG2 = 4'd2;     // full width
  localparam logic [3:0] P_DIAG3 = 4'd3;     // full width
  localparam logic [3:0] P_W21 = 4'd4;       // Rn21 shifted left by 12
  localparam logic [3:0] P_W31 = 4'd5;
  localparam logic [3:0] P_W32 = 4'd6;
  localparam logic [3:0] P_L20 = 4'd7;       // shifted left by 12
  localparam logic [3:0] P_L30 = 4'd8;
  localparam logic [3:0] P_L31 = 4'd9;
  localparam logic [3:0] P_PARTIAL = 4'd10;  // full width

  // RESULT MODES
  localparam logic [2:0] M_NONE = 3'd0;
  localparam logic [2:0] M_FACTOR = 3'd1;    // L = W rm, shift p + 2, 16 bits, both parts
  localparam logic [2:0] M_UPDATE = 3'd2;    // W, shift 12, 18 bits
  localparam logic [2:0] M_INVERSE = 3'd3;   // L^-1, shift 12, 16 bits
  localparam logic [2:0] M_PIVOT = 3'd4;     // d, shift 12, 1 to 32767
  localparam logic [2:0] M_PARTIAL = 3'd5;   // exact sum kept for a later term

  // RESULT INDEXES
  // L[i][j] and W[i][j] share the index of entry (i, j).
  localparam logic [2:0] E10 = 3'd0;
  localparam logic [2:0] E20 = 3'd1;
  localparam logic [2:0] E30 = 3'd2;
  localparam logic [2:0] E21 = 3'd3;
  localparam logic [2:0] E31 = 3'd4;
  localparam logic [2:0] E32 = 3'd5;
  localparam logic [2:0] S_DIAG2 = 3'd0;     // partial sums
  localparam logic [2:0] S_DIAG3 = 3'd1;
  localparam logic [2:0] S_PARTIAL = 3'd2;

  typedef struct packed {
    logic [3:0] a_source;
    logic [3:0] b_source;
    logic       b_limit;          // -32768 read as -32767, so that the product is -L^-1 exactly
    logic       imaginary;        // Q part of a complex product: A's parts swap places
    logic       conjugate;        // A conj(B)
    logic [3:0] preset;
    logic       negate_preset;
    logic       negate_product;
    logic [2:0] mode;
    logic [2:0] index;
    logic [1:0] column;           // column of an L result or of a pivot
  } operation_t;

  localparam operation_t IDLE = '{A_W10, B_RECIP, 1'b0, 1'b0, 1'b0, P_ZERO, 1'b0, 1'b0, M_NONE, 3'd0, 2'd0};

  // SCHEDULE
  // One operation is issued per step on two 18x16 multipliers: both parts of W rm, the real part
  // of W conj(L) for a pivot, or one part of a complex product. Its products are formed on the
  // issue step, summed with the preset on the next and narrowed on the one after, so a result is
  // an operand three steps after its issue. Each pivot goes to the reciprocal on the step after
  // it is narrowed, and its mantissa comes back four steps later.
  //
  // W[i][0] is Rn[i][0]. Linv[i][i-1] = sat(-L[i][i-1]) is not stored: the row write negates L,
  // and the products L x Linv[k][j] take B = L[k][j] limited to -32767 with the product added.
  // Linv20, Linv30 and Linv31 replace L20, L30 and L31 once these are no longer read.
  function automatic operation_t schedule(input logic [5:0] step);
    case (step)
      //                A      B        limit imag  conj  preset     -pre  -prod mode       index      column
      6'd6:  schedule = '{A_W10, B_RECIP, 1'b0, 1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  E10,       2'd0};
      6'd7:  schedule = '{A_W20, B_RM0,   1'b0, 1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  E20,       2'd0};
      6'd8:  schedule = '{A_W30, B_RM0,   1'b0, 1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  E30,       2'd0};
      6'd9:  schedule = '{A_W10, B_L10,   1'b0, 1'b0, 1'b1, P_DIAG1,   1'b0, 1'b1, M_PIVOT,   3'd0,      2'd1};
      6'd10: schedule = '{A_W20, B_L10,   1'b0, 1'b0, 1'b1, P_W21,     1'b0, 1'b1, M_UPDATE,  E21,       2'd0};
      6'd11: schedule = '{A_W20, B_L10,   1'b0, 1'b1, 1'b1, P_W21,     1'b0, 1'b1, M_UPDATE,  E21,       2'd0};
      6'd12: schedule = '{A_W30, B_L10,   1'b0, 1'b0, 1'b1, P_W31,     1'b0, 1'b1, M_UPDATE,  E31,       2'd0};
      6'd13: schedule = '{A_W30, B_L10,   1'b0, 1'b1, 1'b1, P_W31,     1'b0, 1'b1, M_UPDATE,  E31,       2'd0};
      6'd14: schedule = '{A_W20, B_L20,   1'b0, 1'b0, 1'b1, P_DIAG2,   1'b0, 1'b1, M_PARTIAL, S_DIAG2,   2'd0};
      6'd15: schedule = '{A_W30, B_L30,   1'b0, 1'b0, 1'b1, P_DIAG3,   1'b0, 1'b1, M_PARTIAL, S_DIAG3,   2'd0};
      6'd16: schedule = '{A_W21, B_RECIP, 1'b0, 1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  E21,       2'd1};
      6'd17: schedule = '{A_W31, B_RM1,   1'b0, 1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  E31,       2'd1};
      6'd18: schedule = '{A_W30, B_L20,   1'b0, 1'b0, 1'b1, P_W32,     1'b0, 1'b1, M_PARTIAL, S_PARTIAL, 2'd0};
      6'd19: schedule = '{A_W21, B_L21,   1'b0, 1'b0, 1'b1, P_DIAG2,   1'b0, 1'b1, M_PIVOT,   3'd0,      2'd2};
      6'd20: schedule = '{A_W30, B_L20,   1'b0, 1'b1, 1'b1, P_W32,     1'b0, 1'b1, M_PARTIAL, S_PARTIAL, 2'd0};
      6'd21: schedule = '{A_W31, B_L21,   1'b0, 1'b0, 1'b1, P_PARTIAL, 1'b0, 1'b1, M_UPDATE,  E32,       2'd0};
      6'd22: schedule = '{A_W31, B_L21,   1'b0, 1'b1, 1'b1, P_PARTIAL, 1'b0, 1'b1, M_UPDATE,  E32,       2'd0};
      6'd23: schedule = '{A_W31, B_L31,   1'b0, 1'b0, 1'b1, P_DIAG3,   1'b0, 1'b1, M_PARTIAL, S_DIAG3,   2'd0};
      6'd24: schedule = '{A_L21, B_L10,   1'b1, 1'b0, 1'b0, P_L20,     1'b1, 1'b0, M_INVERSE, E20,       2'd0};
      6'd25: schedule = '{A_L21, B_L10,   1'b1, 1'b1, 1'b0, P_L20,     1'b1, 1'b0, M_INVERSE, E20,       2'd0};
      6'd26: schedule = '{A_W32, B_RECIP, 1'b0, 1'b0, 1'b0, P_ZERO,    1'b0, 1'b0, M_FACTOR,  E32,       2'd2};
      6'd27: schedule = '{A_L31, B_L10,   1'b1, 1'b0, 1'b0, P_L30,     1'b1, 1'b0, M_PARTIAL, S_PARTIAL, 2'd0};
      6'd28: schedule = '{A_L31, B_L10,   1'b1, 1'b1, 1'b0, P_L30,     1'b1, 1'b0, M_PARTIAL, S_PARTIAL, 2'd0};
      6'd29: schedule = '{A_W32, B_L32,   1'b0, 1'b0, 1'b1, P_DIAG3,   1'b0, 1'b1, M_PIVOT,   3'd0,      2'd3};
      6'd30: schedule = '{A_L32, B_L21,   1'b1, 1'b0, 1'b0, P_L31,     1'b1, 1'b0, M_INVERSE, E31,       2'd0};
      6'd31: schedule = '{A_L32, B_L21,   1'b1, 1'b1, 1'b0, P_L31,     1'b1, 1'b0, M_INVERSE, E31,       2'd0};
      6'd32: schedule = '{A_L32, B_L20,   1'b0, 1'b0, 1'b0, P_PARTIAL, 1'b0, 1'b1, M_INVERSE, E30,       2'd0};
      6'd33: schedule = '{A_L32, B_L20,   1'b0, 1'b1, 1'b0, P_PARTIAL, 1'b0, 1'b1, M_INVERSE, E30,       2'd0};
      default: schedule = IDLE;
    endcase
  endfunction

  // MATRIX REGISTERS
  logic [14:0]        diag1;                      // Rn11
  logic signed [35:0] diag2;                      // Rn22 << 12, then its partial sum
  logic signed [35:0] diag3;
  logic signed [15:0] w10_i, w10_q;               // Rn10
  logic signed [15:0] w20_i, w20_q;
  logic signed [15:0] w30_i, w30_q;
  logic signed [17:0] update_i [3:5];             // Rn21, Rn31, Rn32, then W21, W31, W32
  logic signed [17:0] update_q [3:5];
  logic signed [35:0] partial_i, partial_q;       // W32 and Linv30 partial sums
  logic signed [15:0] lower_i [6];                // L in Q12, L20, L30 and L31 then L^-1
  logic signed [15:0] lower_q [6];
  logic [14:0]        pivot;
  logic [3:0]         floors;
  logic [4:0]         exponent;
  logic [14:0]        rm [4];
  logic [3:0]         p [4];

  // STEP COUNTER
  logic [5:0] step;
  logic [5:0] step_next;
  logic       capture;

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
  logic        swap;
  logic [10:0] preset_select;
  logic        preset_imaginary;
  logic        negate_preset;
  logic        negate_first;
  logic        negate_second;
  logic        second_in_sum;
  logic [2:0]  result_mode;
  logic [2:0]  result_index;
  logic [1:0]  result_column;
  logic        result_imaginary;
  logic [4:0]  result_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_select <= 9'd0;
      b_select <= 9'd0;
      b_limit <= 1'b0;
      swap <= 1'b0;
      preset_select <= 11'd1;
      preset_imaginary <= 1'b0;
      negate_preset <= 1'b0;
      negate_first <= 1'b0;
      negate_second <= 1'b0;
      second_in_sum <= 1'b0;
      result_mode <= M_NONE;
      result_index <= 3'd0;
      result_column <= 2'd0;
      result_imaginary <= 1'b0;
      result_shift <= 5'd12;
    end else begin
      a_select <= 9'd1 << issue_next.a_source;
      b_select <= 9'd1 << issue_next.b_source;
      b_limit <= issue_next.b_limit;
      swap <= issue_next.imaginary;
      preset_select <= 11'd1 << sum_next.preset;
      preset_imaginary <= sum_next.imaginary;
      negate_preset <= sum_next.negate_preset;
      negate_first <= sum_next.negate_product;
      negate_second <= sum_next.negate_product ^ sum_next.conjugate ^ ~sum_next.imaginary;
      second_in_sum <= sum_next.mode != M_FACTOR;
      result_mode <= result_next.mode;
      result_index <= result_next.index;
      result_column <= result_next.column;
      result_imaginary <= result_next.imaginary;
      result_shift <= result_next.mode == M_FACTOR ? 5'(p[result_next.column]) + 5'd2 : 5'd12;
    end
  end

  // MATRIX ADDRESS
  logic [2:0] capture_lane;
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
  // The lane holds its matrix through the cycle after the take, so the lane number is registered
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

  assign a_sources[A_W10] = {18'(w10_i), 18'(w10_q)};
  assign a_sources[A_W20] = {18'(w20_i), 18'(w20_q)};
  assign a_sources[A_W30] = {18'(w30_i), 18'(w30_q)};
  assign a_sources[A_W21] = {update_i[E21], update_q[E21]};
  assign a_sources[A_W31] = {update_i[E31], update_q[E31]};
  assign a_sources[A_W32] = {update_i[E32], update_q[E32]};
  assign a_sources[A_L21] = {18'(lower_i[E21]), 18'(lower_q[E21])};
  assign a_sources[A_L31] = {18'(lower_i[E31]), 18'(lower_q[E31])};
  assign a_sources[A_L32] = {18'(lower_i[E32]), 18'(lower_q[E32])};

  assign b_sources[B_RECIP] = {recip_mantissa, recip_mantissa};
  assign b_sources[B_RM0] = {1'b0, rm[0], 1'b0, rm[0]};
  assign b_sources[B_RM1] = {1'b0, rm[1], 1'b0, rm[1]};
  assign b_sources[B_L10] = {lower_i[E10], lower_q[E10]};
  assign b_sources[B_L20] = {lower_i[E20], lower_q[E20]};
  assign b_sources[B_L30] = {lower_i[E30], lower_q[E30]};
  assign b_sources[B_L21] = {lower_i[E21], lower_q[E21]};
  assign b_sources[B_L31] = {lower_i[E31], lower_q[E31]};
  assign b_sources[B_L32] = {lower_i[E32], lower_q[E32]};

  always_comb begin
    a_word = 36'd0;
    b_word = 32'd0;
    for (int k = 0; k < 9; k++) begin
      a_word = a_word | (a_sources[k] & {36{a_select[k]}});
      b_word = b_word | (b_sources[k] & {32{b_select[k]}});
    end
  end

  logic signed [17:0] a_first, a_second;
  logic signed [15:0] b_i, b_q;

  assign a_first = swap ? a_word[17:0] : a_word[35:18];
  assign a_second = swap ? a_word[35:18] : a_word[17:0];
  assign b_i = limit(b_word[31:16], b_limit);
  assign b_q = limit(b_word[15:0], b_limit);

  // PRODUCTS
  // The first multiplier takes B's I part and the second its Q part. Each 18x16 product is formed
  // as two 18x8 halves, registered here and added in the next step.
  logic signed [25:0] first_low, first_high;
  logic signed [25:0] second_low, second_high;

  always_ff @(posedge clk) begin
    first_low <= 26'(a_first * $signed({1'b0, b_i[7:0]}));
    first_high <= 26'(a_first * $signed(b_i[15:8]));
    second_low <= 26'(a_second * $signed({1'b0, b_q[7:0]}));
    second_high <= 26'(a_second * $signed(b_q[15:8]));
  end

  // PRESET
  logic [71:0]        preset_sources [11];
  logic [71:0]        preset_word;
  logic signed [35:0] preset;

  assign preset_sources[P_ZERO] = 72'd0;
  assign preset_sources[P_DIAG1] = {36'(diag1) << 12, 36'd0};
  assign preset_sources[P_DIAG2] = {diag2, 36'd0};
  assign preset_sources[P_DIAG3] = {diag3, 36'd0};
  assign preset_sources[P_W21] = {shift12(update_i[E21]), shift12(update_q[E21])};
  assign preset_sources[P_W31] = {shift12(update_i[E31]), shift12(update_q[E31])};
  assign preset_sources[P_W32] = {shift12(update_i[E32]), shift12(update_q[E32])};
  assign preset_sources[P_L20] = {shift12(18'(lower_i[E20])), shift12(18'(lower_q[E20]))};
  assign preset_sources[P_L30] = {shift12(18'(lower_i[E30])), shift12(18'(lower_q[E30]))};
  assign preset_sources[P_L31] = {shift12(18'(lower_i[E31])), shift12(18'(lower_q[E31]))};
  assign preset_sources[P_PARTIAL] = {partial_i, partial_q};

  always_comb begin
    preset_word = 72'd0;
    for (int k = 0; k < 11; k++) begin
      preset_word = preset_word | (preset_sources[k] & {72{preset_select[k]}});
    end
  end

  assign preset = preset_imaginary ? preset_word[35:0] : preset_word[71:36];

  // SUM
  // A negated term enters as its complement, and the carries that complete the negations are
  // gathered into one small constant, so that the sum is a single multi-operand addition. For
  // W rm the second product is the Q part and bypasses the sum.
  logic signed [35:0] carry;
  logic signed [35:0] accumulator;
  logic signed [35:0] accumulator_q;

  assign carry = 36'(negate_preset) + 36'(negate_first) * 36'sd257 + 36'(second_in_sum & negate_second) * 36'sd257;

  always_ff @(posedge clk) begin
    accumulator <= (preset ^ {36{negate_preset}})
                   + (term(first_high, negate_first, 1'b1) <<< 8) + term(first_low, negate_first, 1'b1)
                   + (term(second_high, negate_second, second_in_sum) <<< 8) + term(second_low, negate_second, second_in_sum)
                   + carry;
    accumulator_q <= (36'(second_high) <<< 8) + 36'(second_low);
  end

  // NARROWING
  logic signed [35:0] rounded;
  logic signed [35:0] rounded_q;
  logic signed [15:0] narrow16;
  logic signed [15:0] narrow16_q;
  logic signed [17:0] narrow18;
  logic [14:0]        pivot_value;
  logic               pivot_floor;

  assign rounded = round_shift(accumulator, result_shift);
  assign rounded_q = round_shift(accumulator_q, result_shift);
  assign narrow16 = 16'(saturate(rounded, 5'd16));
  assign narrow16_q = 16'(saturate(rounded_q, 5'd16));
  assign narrow18 = 18'(saturate(rounded, 5'd18));
  assign pivot_floor = rounded < 36'sd1;

  always_comb begin
    if (pivot_floor) begin
      pivot_value = 15'd1;
    end else if (rounded > 36'sd32767) begin
      pivot_value = 15'd32767;
    end else begin
      pivot_value = 15'(rounded);
    end
  end

  // RESULT REGISTERS
  // A complex result arrives in two steps, I first; W rm writes both parts at once.
  logic write_i;
  logic write_q;

  assign write_i = !result_imaginary;
  assign write_q = result_imaginary || result_mode == M_FACTOR;

  always_ff @(posedge clk) begin
    if (capture) begin
      diag1 <= lane_diag[30:16];
      diag2 <= 36'(lane_diag[46:32]) <<< 12;
      diag3 <= 36'(lane_diag[62:48]) <<< 12;
      {w10_q, w10_i} <= lane_off[31:0];
      {w20_q, w20_i} <= lane_off[63:32];
      {w30_q, w30_i} <= lane_off[127:96];
      update_i[E21] <= 18'(signed'(lane_off[79:64]));
      update_q[E21] <= 18'(signed'(lane_off[95:80]));
      update_i[E31] <= 18'(signed'(lane_off[143:128]));
      update_q[E31] <= 18'(signed'(lane_off[159:144]));
      update_i[E32] <= 18'(signed'(lane_off[175:160]));
      update_q[E32] <= 18'(signed'(lane_off[191:176]));
      exponent <= lane_exponent;
    end else begin
      case (result_mode)
        M_FACTOR, M_INVERSE: begin
          if (write_i) begin
            lower_i[result_index] <= narrow16;
          end
          if (write_q) begin
            lower_q[result_index] <= result_imaginary ? narrow16 : narrow16_q;
          end
        end
        M_UPDATE: begin
          if (write_i) begin
            update_i[result_index] <= narrow18;
          end
          if (write_q) begin
            update_q[result_index] <= narrow18;
          end
        end
        M_PARTIAL: begin
          case (result_index)
            S_DIAG2: diag2 <= accumulator;
            S_DIAG3: diag3 <= accumulator;
            default: begin
              if (write_i) begin
                partial_i <= accumulator;
              end
              if (write_q) begin
                partial_q <= accumulator;
              end
            end
          endcase
        end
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
    end else if (result_mode == M_PIVOT) begin
      pivot <= pivot_value;
      floors[result_column] <= pivot_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recip_request <= 1'b0;
    end else begin
      recip_request <= capture || result_mode == M_PIVOT;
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
      ld_row <= 1'b0;
    end else begin
      ld_request <= step == LAST_STEP - 6'd2 || step == LAST_STEP - 6'd1;
      ld_row <= step == LAST_STEP - 6'd1;
    end
  end

  assign ld_write = ld_request;
  assign ld_address = {hypothesis, subband, ld_row};

  logic [255:0] row0;
  logic [255:0] row1;

  assign row0 = {1'b0, rm[3], 1'b0, rm[2], 1'b0, rm[1], 1'b0, rm[0],
                 negate_saturate(lower_q[E32]), negate_saturate(lower_i[E32]),
                 lower_q[E31], lower_i[E31],
                 lower_q[E30], lower_i[E30],
                 negate_saturate(lower_q[E21]), negate_saturate(lower_i[E21]),
                 lower_q[E20], lower_i[E20],
                 negate_saturate(lower_q[E10]), negate_saturate(lower_i[E10])};
  assign row1 = {228'd0, floors, 3'd0, exponent, p[3], p[2], p[1], p[0]};
  assign ld_data = ld_row ? row1 : row0;

  // SATURATION FLAGS
  // A result fits in 16 bits exactly when the bits of rounding's sum from 15 + s up all equal its
  // sign. The check reads that sum ahead of the shift, so that it stays off the narrowing's path.
  // The Q part of a W rm result comes from the second product alone. An L entry of exactly -32768
  // on the subdiagonal counts as well, because the row write negates it into L^-1 and that
  // saturates, so those entries are checked as row 0 is written. A hypothesis's flag is cleared
  // when its subband 0 is captured, which is its first matrix of the occasion.
  logic signed [35:0] rounding_sum;
  logic signed [35:0] rounding_sum_q;
  logic [35:0]        result_top;         // bits from 15 + s up
  logic               out_of_range;
  logic               out_of_range_q;
  logic               negation_limit;
  logic               narrowing_saturated;
  logic               saturation_event;

  assign rounding_sum = accumulator + ((36'sd1 <<< (result_shift - 5'd1)) - 36'(accumulator[35]));
  assign rounding_sum_q = accumulator_q + ((36'sd1 <<< (result_shift - 5'd1)) - 36'(accumulator_q[35]));
  assign result_top = {36{1'b1}} << (6'(result_shift) + 6'd15);
  assign out_of_range = |((rounding_sum ^ {36{rounding_sum[35]}}) & result_top);
  assign out_of_range_q = |((rounding_sum_q ^ {36{rounding_sum_q[35]}}) & result_top);
  assign negation_limit = ld_request && !ld_row
                          && (lower_i[E10] == -16'sd32768 || lower_q[E10] == -16'sd32768
                              || lower_i[E21] == -16'sd32768 || lower_q[E21] == -16'sd32768
                              || lower_i[E32] == -16'sd32768 || lower_q[E32] == -16'sd32768);

  always_comb begin
    case (result_mode)
      M_FACTOR: narrowing_saturated = out_of_range || out_of_range_q;
      M_INVERSE: narrowing_saturated = out_of_range;
      default: narrowing_saturated = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturation_event <= 1'b0;
    end else begin
      saturation_event <= narrowing_saturated || negation_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saturated <= 8'd0;
    end else if (capture && subband == 4'd0) begin
      saturated[hypothesis] <= 1'b0;
    end else if (saturation_event) begin
      saturated[hypothesis] <= 1'b1;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      take_when_idle: assert (!take || step == 6'd0);
      reciprocal_in_time: assert (!recip_return || (recip_valid && recip_mantissa[15] == 1'b0 && recip_exponent < 6'd16));
    end
  end
`endif

  // FUNCTIONS
  function automatic logic signed [15:0] limit(input logic signed [15:0] value, input logic enable);
    limit = enable && value == -16'sd32768 ? -16'sd32767 : value;
  endfunction

  function automatic logic signed [35:0] shift12(input logic signed [17:0] value);
    shift12 = 36'(value) <<< 12;
  endfunction

  function automatic logic signed [35:0] term(input logic signed [25:0] value, input logic negate, input logic enable);
    term = (36'(value) ^ {36{negate}}) & {36{enable}};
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
