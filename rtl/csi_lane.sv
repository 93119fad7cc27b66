// Complex multiply-accumulate lane with its narrowing stage and local vectors.
module csi_lane
  import csi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                    clk,              // gated lane clock
  input  logic                    free_clk,         // for the register gates
  input  logic                    run,              // the lane clock's gate enable
  input  logic                    test_enable,      // scan_en
  input  logic                    reset,

  // OPERATION, ISSUE CYCLE
  input  logic                    op_valid,         // this lane takes the operation
  input  logic [4:0]              op_position,      // pair or slot of lane 0
  input  logic [1:0]              op_a_source,
  input  logic [4:0]              op_a_index,
  input  logic [1:0]              op_b_source,
  input  logic [4:0]              op_b_index,
  input  logic                    op_conjugate,     // conjugate operand B
  input  logic [19:0]             op_coefficient,   // Q in 19:10, I in 9:0
  input  logic                    op_first,
  input  logic [1:0]              op_preset,
  input  logic [3:0]              op_preset_index,  // an h entry
  input  logic                    op_last,
  input  logic [2:0]              op_narrow,
  input  logic [4:0]              op_destination,

  // MEMORY DATA
  input  logic [127:0]            pc0_data,
  input  logic [127:0]            pc1_data,
  input  logic [255:0]            bd_data,
  input  logic [255:0]            ld_data,
  input  logic                    ld_load,          // ld_data is a row for this lane
  input  logic                    ld_row,
  input  logic [31:0]             noise,

  // PHASE A RESULTS
  output logic [GROUPS_A*32-1:0]  gather,

  // TO THE SOLVER
  output logic [4*16-1:0]         rn_diag,
  output logic [6*32-1:0]         rn_off,
  output logic [4:0]              rn_exponent,

  // TO THE SINR UNIT
  output logic [31:0]             gram_m00,
  output logic [31:0]             gram_m11,
  output logic [63:0]             gram_m01,
  output logic [3:0]              gram_floor
);

  // LOCAL VECTORS
  logic [31:0]  vector_entry [32];
  logic [4:0]   vector_write_index;
  logic [31:0]  vector_write_value;
  logic         vector_clk;

  // The entries are written a few times per item but sat on the lane clock, so they get their
  // own gate on the free clock. Each register gate is enabled by a load flag that the lane
  // pipeline sets a cycle ahead. The lane clock stops only after the pipeline has drained, so
  // a flag is never high while run is low.
  logic vector_load;

  csi_clock_gate u_gate_vector (
    .clk         (free_clk),
    .enable      (vector_load),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  for (genvar n = 0; n < 32; n++) begin : g_vector
    if (n == VECTOR_Y || n == VECTOR_Y + 4) begin : g_absent
      assign vector_entry[n] = '0;
    end else begin : g_entry
      logic [31:0] value;

      always_ff @(posedge vector_clk) begin
        if (vector_load && vector_write_index == 5'(n)) begin
          value <= vector_write_value;
        end
      end

      assign vector_entry[n] = value;
    end
  end

  for (genvar g = 0; g < GROUPS_A; g++) begin : g_gather
    assign gather[32*g +: 32] = vector_entry[g];
  end

  // FACTOR REGISTERS
  // One set is enough. An item's rows arrive after the previous item's tail has made its last use
  // of the factors (the Gram shift, three cycles after the last Gram issue) and before its own
  // whitening starts.
  logic [255:0] factor_row;                 // Linv in 191:0, rm in 255:192
  logic [15:0]  factor_p;
  logic [4:0]   factor_exponent;
  logic [3:0]   factor_floor;
  logic [3:0]   factor_pmin;
  logic [3:0]   load_pmin;
  logic         factor_clk;

  // Loaded once per item. ld_load is a sequencer register, and the sequencer runs the lane in
  // every cycle of ld_load.
  csi_clock_gate u_gate_factor (
    .clk         (free_clk),
    .enable      (ld_load),
    .test_enable (test_enable),
    .gated_clk   (factor_clk)
  );

  always_comb begin
    load_pmin = ld_data[3:0];
    for (int j = 1; j < 4; j++) begin
      if (ld_data[4*j +: 4] < load_pmin) begin
        load_pmin = ld_data[4*j +: 4];
      end
    end
  end

  always_ff @(posedge factor_clk) begin
    if (ld_load && !ld_row) begin
      factor_row <= ld_data;
    end
    if (ld_load && ld_row) begin
      factor_p <= ld_data[15:0];
      factor_exponent <= ld_data[20:16];
      factor_floor <= ld_data[27:24];
      factor_pmin <= load_pmin;
    end
  end

  // OPERAND SELECTION
  logic [2:0]   position;
  logic [31:0]  port_word;
  logic [31:0]  select_a;
  logic [31:0]  select_b;
  logic [15:0]  select_b_q;
  logic [4:0]   b_vector_index;

  assign position = 3'(op_position + 5'(LANE));

  // Operand B reads u, h and y only, so it does not decode the z entries.
  assign b_vector_index = {op_b_index[4], op_b_index[3] && !op_b_index[4], op_b_index[2:0]};

  always_comb begin
    if (position[2]) begin
      port_word = pc1_data[32*position[1:0] +: 32];
    end else begin
      port_word = pc0_data[32*position[1:0] +: 32];
    end
  end

  always_comb begin
    case (op_a_source)
      A_PORT:   select_a = port_word;
      A_BEAM:   select_a = bd_data[32*position[2:0] +: 32];
      A_VECTOR: select_a = vector_entry[op_a_index];
      default:  select_a = '0;
    endcase
  end

  always_comb begin
    case (op_b_source)
      B_COEFFICIENT: select_b = {{6{op_coefficient[19]}}, op_coefficient[19:10], {6{op_coefficient[9]}}, op_coefficient[9:0]};
      B_VECTOR:      select_b = vector_entry[b_vector_index];
      B_LINV:        select_b = factor_row[32*op_b_index[2:0] +: 32];
      default:       select_b = {16'b0, factor_row[192 + 16*op_b_index[1:0] +: 16]};
    endcase
  end

  assign select_b_q = select_b[31:16];

  // OPERAND REGISTER
  logic                o_valid;
  logic                o_first;
  logic [1:0]          o_preset;
  logic [3:0]          o_preset_index;
  logic                o_last;
  logic [2:0]          o_narrow;
  logic [4:0]          o_destination;
  logic signed [15:0]  operand_a_i;
  logic signed [15:0]  operand_a_q;
  logic signed [15:0]  operand_b_i;
  logic signed [16:0]  operand_b_q;         // 17 bits, so that conjugating -32768 stays exact

  always_ff @(posedge clk) begin
    if (reset) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    o_first <= op_first;
    o_preset <= op_preset;
    o_preset_index <= op_preset_index;
    o_last <= op_last;
    o_narrow <= op_narrow;
    o_destination <= op_destination;
    operand_a_i <= select_a[15:0];
    operand_a_q <= select_a[31:16];
    operand_b_i <= select_b[15:0];
    if (op_conjugate) begin
      operand_b_q <= -{select_b_q[15], select_b_q};
    end else begin
      operand_b_q <= {select_b_q[15], select_b_q};
    end
  end

  // MULTIPLIER, FIRST STAGE
  // Operand B is split into a low byte and a signed high part, and the eight partial products
  // are registered here; the second stage adds them.
  logic                m1_valid;
  logic                m1_first;
  logic                m1_last;
  logic [2:0]          m1_narrow;
  logic [4:0]          m1_destination;
  logic signed [24:0]  ac_low;
  logic signed [23:0]  ac_high;
  logic signed [24:0]  bd_low;
  logic signed [24:0]  bd_high;
  logic signed [24:0]  ad_low;
  logic signed [24:0]  ad_high;
  logic signed [24:0]  bc_low;
  logic signed [23:0]  bc_high;
  logic signed [33:0]  preset_i;
  logic signed [27:0]  preset_q;
  logic [31:0]         preset_entry;

  assign preset_entry = vector_entry[{1'b0, o_preset_index}];

  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= o_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_first <= o_first;
    m1_last <= o_last;
    m1_narrow <= o_narrow;
    m1_destination <= o_destination;
    ac_low <= operand_a_i * $signed({1'b0, operand_b_i[7:0]});
    ac_high <= operand_a_i * $signed(operand_b_i[15:8]);
    bd_low <= operand_a_q * $signed({1'b0, operand_b_q[7:0]});
    bd_high <= operand_a_q * $signed(operand_b_q[16:8]);
    ad_low <= operand_a_i * $signed({1'b0, operand_b_q[7:0]});
    ad_high <= operand_a_i * $signed(operand_b_q[16:8]);
    bc_low <= operand_a_q * $signed({1'b0, operand_b_i[7:0]});
    bc_high <= operand_a_q * $signed(operand_b_i[15:8]);
  end

  always_ff @(posedge clk) begin
    if (o_first && o_preset == PRESET_NOISE) begin
      preset_i <= {2'b00, noise};
      preset_q <= '0;
    end else if (o_first && o_preset == PRESET_VECTOR) begin
      preset_i <= 34'($signed({preset_entry[15:0], 12'b0}));
      preset_q <= $signed({preset_entry[31:16], 12'b0});
    end else begin
      preset_i <= '0;
      preset_q <= '0;
    end
  end

  // MULTIPLIER, SECOND STAGE AND PRODUCT REGISTER
  // The preset of a group's first operation is added here, so the accumulator loop only masks
  // its own value.
  logic                p_valid;
  logic                p_first;
  logic                p_last;
  logic [2:0]          p_narrow;
  logic [4:0]          p_destination;
  logic signed [33:0]  product_i;
  logic signed [32:0]  product_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_first <= m1_first;
    p_last <= m1_last;
    p_narrow <= m1_narrow;
    p_destination <= m1_destination;
    product_i <= (34'(ac_high) <<< 8) + 34'(ac_low) - (34'(bd_high) <<< 8) - 34'(bd_low) + preset_i;
    product_q <= (33'(ad_high) <<< 8) + 33'(ad_low) + (33'(bc_high) <<< 8) + 33'(bc_low) + 33'(preset_q);
  end

  // ACCUMULATOR
  // Single-cycle loop without a timing exception. Overflow comes from the two top sum bits.
  logic signed [35:0]  acc_i;
  logic signed [35:0]  acc_q;
  logic signed [36:0]  sum_i;
  logic signed [36:0]  sum_q;

  assign sum_i = (p_first ? 37'sd0 : 37'(acc_i)) + 37'(product_i);
  assign sum_q = (p_first ? 37'sd0 : 37'(acc_q)) + 37'(product_q);

  always_ff @(posedge clk) begin
    if (sum_i[36] != sum_i[35]) begin
      acc_i <= {sum_i[36], {35{~sum_i[36]}}};
    end else begin
      acc_i <= sum_i[35:0];
    end
    if (sum_q[36] != sum_q[35]) begin
      acc_q <= {sum_q[36], {35{~sum_q[36]}}};
    end else begin
      acc_q <= sum_q[35:0];
    end
  end

  // NARROWING SHIFT
  // The shift is kept as s + 16, so that the left shifts of the Gram entries stay non-negative.
  logic                a_valid;
  logic [2:0]          a_narrow;
  logic [4:0]          a_destination;
  logic [5:0]          a_shift;
  logic [5:0]          next_shift;
  logic [3:0]          shift_p;

  assign shift_p = factor_p[4*p_destination[1:0] +: 4];

  always_comb begin
    case (p_narrow)
      NARROW_BEAM:    next_shift = 6'd29;
      NARROW_PROJECT: next_shift = 6'd25;
      NARROW_WHITEN:  next_shift = 6'd28;
      NARROW_SCALE:   next_shift = 6'd31 + 6'(shift_p) - 6'(factor_pmin);
      NARROW_GRAM:    next_shift = 6'(factor_exponent) + 6'(factor_pmin) - 6'd1;
      default:        next_shift = 6'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= p_valid && p_last;
    end
  end

  always_ff @(posedge clk) begin
    a_narrow <= p_narrow;
    a_destination <= p_destination;
    a_shift <= next_shift;
  end

  // GROUP LOAD FLAGS
  // Each is high in the cycle in which its group loads, one cycle after the stage that decides it.
  logic rn_load;
  logic gram_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      vector_load <= 1'b0;
      rn_load <= 1'b0;
      gram_load <= 1'b0;
    end else begin
      vector_load <= a_valid && a_narrow <= NARROW_SCALE;
      rn_load <= (p_valid && p_last && p_narrow == NARROW_RAW) || (a_valid && (a_narrow == NARROW_DIAGONAL || a_narrow == NARROW_OFF));
      gram_load <= a_valid && a_narrow == NARROW_GRAM;
    end
  end

  // RAW DIAGONAL AND EXPONENT
  // R33 is still in the accumulator when its capture cycle forms the exponent, which is then
  // ready for the four diagonal narrowings that follow.
  logic [33:0]  raw_diag [4];
  logic [33:0]  diag_union;
  logic [5:0]   diag_bits;
  logic         rn_clk;

  assign diag_union = raw_diag[0] | raw_diag[1] | raw_diag[2] | acc_i[33:0];

  always_comb begin
    diag_bits = '0;
    for (int n = 0; n < 34; n++) begin
      if (diag_union[n]) begin
        diag_bits = 6'(n + 1);
      end
    end
  end

  always_ff @(posedge rn_clk) begin
    if (a_valid && a_narrow == NARROW_RAW) begin
      raw_diag[a_destination[1:0]] <= acc_i[33:0];
      if (a_destination[1:0] == 2'd3) begin
        rn_exponent <= (diag_bits > 6'd15) ? 5'(diag_bits - 6'd15) : 5'd0;
      end
    end
  end

  // NARROWING, FIRST STAGE
  logic                n_valid;
  logic [2:0]          n_narrow;
  logic [4:0]          n_destination;
  logic signed [35:0]  narrow_in_i;
  logic signed [35:0]  narrow_in_q;
  logic [5:0]          shift;
  logic signed [52:0]  extended_i;
  logic signed [52:0]  extended_q;
  logic signed [52:0]  shifted_i;
  logic signed [52:0]  shifted_q;
  logic [52:0]         low_mask;
  logic                tie_i;
  logic                tie_q;
  logic signed [52:0]  n_shifted_i;
  logic signed [52:0]  n_shifted_q;
  logic                n_tie_i;
  logic                n_tie_q;

  always_comb begin
    if (a_narrow == NARROW_DIAGONAL) begin
      narrow_in_i = {2'b00, raw_diag[a_destination[1:0]]};
      narrow_in_q = '0;
    end else begin
      narrow_in_i = acc_i;
      narrow_in_q = acc_q;
    end
  end

  assign shift = (a_narrow == NARROW_DIAGONAL || a_narrow == NARROW_OFF) ? 6'(rn_exponent) + 6'd16 : a_shift;
  assign extended_i = {narrow_in_i, 17'b0};
  assign extended_q = {narrow_in_q, 17'b0};
  assign shifted_i = extended_i >>> shift;
  assign shifted_q = extended_q >>> shift;
  assign low_mask = ~({53{1'b1}} << shift);

  // A negative value exactly halfway rounds down. Every other value rounds up from the bit below.
  assign tie_i = narrow_in_i[35] && shifted_i[0] && ((extended_i & low_mask) == '0);
  assign tie_q = narrow_in_q[35] && shifted_q[0] && ((extended_q & low_mask) == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      n_valid <= 1'b0;
    end else begin
      n_valid <= a_valid && a_narrow != NARROW_RAW;
    end
  end

  always_ff @(posedge clk) begin
    n_narrow <= a_narrow;
    n_destination <= a_destination;
    n_shifted_i <= shifted_i;
    n_shifted_q <= shifted_q;
    n_tie_i <= tie_i;
    n_tie_q <= tie_q;
  end

  // NARROWING, SECOND STAGE
  logic signed [52:0]  rounded_i;
  logic signed [52:0]  rounded_q;
  logic [15:0]         short_i;
  logic [15:0]         short_q;
  logic [31:0]         long_i;
  logic [31:0]         long_q;

  assign rounded_i = (n_shifted_i + $signed({52'b0, !n_tie_i})) >>> 1;
  assign rounded_q = (n_shifted_q + $signed({52'b0, !n_tie_q})) >>> 1;

  always_comb begin
    if (rounded_i[52:15] != {38{rounded_i[52]}}) begin
      short_i = {rounded_i[52], {15{~rounded_i[52]}}};
    end else begin
      short_i = rounded_i[15:0];
    end
    if (rounded_q[52:15] != {38{rounded_q[52]}}) begin
      short_q = {rounded_q[52], {15{~rounded_q[52]}}};
    end else begin
      short_q = rounded_q[15:0];
    end
    if (rounded_i[52:31] != {22{rounded_i[52]}}) begin
      long_i = {rounded_i[52], {31{~rounded_i[52]}}};
    end else begin
      long_i = rounded_i[31:0];
    end
    if (rounded_q[52:31] != {22{rounded_q[52]}}) begin
      long_q = {rounded_q[52], {31{~rounded_q[52]}}};
    end else begin
      long_q = rounded_q[31:0];
    end
  end

  // RESULT WRITE
  assign vector_write_index = n_destination;
  assign vector_write_value = {short_q, short_i};

  // Raw diagonal and Rn outputs, written once per item
  csi_clock_gate u_gate_rn (
    .clk         (free_clk),
    .enable      (rn_load),
    .test_enable (test_enable),
    .gated_clk   (rn_clk)
  );

  // Constant part-selects: Yosys turns a variable base into a negative shift.
  always_ff @(posedge rn_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (n_valid && n_narrow == NARROW_DIAGONAL && n_destination[1:0] == 2'(e)) begin
        rn_diag[16*e +: 16] <= short_i;
      end
    end
    for (int e = 0; e < 6; e++) begin
      if (n_valid && n_narrow == NARROW_OFF && n_destination[2:0] == 3'(e)) begin
        rn_off[32*e +: 32] <= {short_q, short_i};
      end
    end
  end

  // Gram outputs, written once per item
  logic gram_clk;

  csi_clock_gate u_gate_gram (
    .clk         (free_clk),
    .enable      (gram_load),
    .test_enable (test_enable),
    .gated_clk   (gram_clk)
  );

  // M01 is cleared with M00, so a rank-1 item, which has no M01 operations, presents zero.
  always_ff @(posedge gram_clk) begin
    if (n_valid && n_narrow == NARROW_GRAM && n_destination[1:0] == GRAM_M00) begin
      gram_m00 <= long_i;
      gram_m01 <= '0;
      gram_floor <= factor_floor;
    end
    if (n_valid && n_narrow == NARROW_GRAM && n_destination[1:0] == GRAM_M11) begin
      gram_m11 <= long_i;
    end
    if (n_valid && n_narrow == NARROW_GRAM && n_destination[1:0] == GRAM_M01) begin
      gram_m01 <= {long_q, long_i};
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge free_clk) reset_seen <= reset_seen || reset;

  factor_in_run: assert property (@(posedge free_clk) disable iff (reset || !reset_seen) ld_load |-> run);
  loads_in_run: assert property (@(posedge free_clk) disable iff (reset || !reset_seen) !run |-> !vector_load && !rn_load && !gram_load);
`endif

endmodule
