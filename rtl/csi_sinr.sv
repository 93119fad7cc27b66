// Per-layer SINR of the lanes' Gram results and its 0.125 dB code.
module csi_sinr
  import csi_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,        // scan_en
  input  logic                  reset,

  // ITEM FROM THE SEQUENCER
  input  logic                  result_valid,
  input  logic                  result_rank2,
  input  logic [2:0]            result_hypothesis,
  input  logic [2:0]            result_candidate,
  input  logic                  result_second_valid,
  input  logic                  result_last_round,
  input  logic                  result_last_item,
  input  logic [3:0]            result_subband_base,
  input  logic [LANES-1:0]      result_lane_active,
  input  logic                  phase_d,

  // LANE RESULTS
  input  logic [LANES*32-1:0]   gram_m00_all,
  input  logic [LANES*32-1:0]   gram_m11_all,
  input  logic [LANES*64-1:0]   gram_m01_all,
  input  logic [LANES*4-1:0]    gram_floor_all,

  // SHARED RECIPROCAL
  output logic                  recip_request,
  output logic [31:0]           recip_value,
  input  logic                  recip_valid,
  input  logic [15:0]           recip_mantissa,
  input  logic [5:0]            recip_exponent,

  // CODES TO THE SEARCH
  output logic                  code_valid,
  output logic [8:0]            code,
  output logic [3:0]            code_subband,
  output logic                  code_column,        // layer at rank 2, pair member at rank 1
  output logic                  code_floor,
  output logic                  item_end,           // with the item's last slot
  output logic                  item_rank2,
  output logic [2:0]            item_hypothesis,
  output logic [2:0]            item_candidate,     // rank-2 candidate or rank-1 pair
  output logic                  item_second_valid,
  output logic                  item_last_round,
  output logic                  item_last_item
);

  localparam int STAGES = 15;

  typedef struct packed {
    logic       rank2;
    logic       column;
    logic [2:0] lane;
  } slot_t;

  logic unit_clk;

  // ITEM CAPTURE
  // result_valid is a sequencer register, so it enables the capture gate itself.
  logic [3:0]       subband_base;
  logic [LANES-1:0] lane_active;
  logic             item_clk;

  csi_clock_gate u_gate_item (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    if (result_valid) begin
      item_rank2        <= result_rank2;
      item_hypothesis   <= result_hypothesis;
      item_candidate    <= result_candidate;
      item_second_valid <= result_second_valid;
      item_last_round   <= result_last_round;
      item_last_item    <= result_last_item;
      subband_base      <= result_subband_base;
      lane_active       <= result_lane_active;
    end
  end

  // SLOT ISSUE
  // Every item takes 2 x LANES slots, used or not, so its last code leaves
  // at a fixed cycle after result_valid. The counter starts on result_valid,
  // which no register of this unit sees a cycle ahead, so it runs on the free
  // clock.
  logic       issuing;
  logic       issuing_next;
  logic [2:0] issue_lane;
  logic       issue_column;
  logic       issue_active;
  logic       issue_use;
  logic       issue_last;

  assign issuing_next = !reset && (result_valid || (issuing && !issue_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing      <= 1'b0;
      issue_lane   <= 3'd0;
      issue_column <= 1'b0;
    end else if (result_valid) begin
      issuing      <= 1'b1;
      issue_lane   <= 3'd0;
      issue_column <= 1'b0;
    end else if (issuing) begin
      issuing      <= issuing_next;
      issue_column <= ~issue_column;
      if (issue_column) begin
        if (issue_lane == 3'(LANES - 1)) begin
          issue_lane <= 3'd0;
        end else begin
          issue_lane <= issue_lane + 3'd1;
        end
      end
    end
  end

  always_comb begin
    issue_active = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_lane == 3'(l)) begin
        issue_active = lane_active[l];
      end
    end
  end

  assign issue_use  = issuing & issue_active & (item_rank2 | ~issue_column | item_second_valid);
  assign issue_last = issuing & issue_column & (issue_lane == 3'(LANES - 1));

  // SLOT CONTROL PIPELINE
  // The control bits stop at stage 13. code_valid and item_end leave from there, one cycle
  // ahead of the code, so that the search can register them and enable its gates from them.
  logic [STAGES-2:0] slot_use;
  logic [STAGES-2:0] slot_last;
  slot_t             slot [STAGES-1];

  // UNIT CLOCK GATE
  // The unit is clocked from the first issue slot until its last slot has reached stage 13.
  // Every data stage is read only with its own slot_use bit, so it may hold while the gate is
  // closed. The enable is registered from the next cycle's issue and slot state, and reset sets
  // it, so the gate is open from the second cycle of a reset.
  logic unit_open;

  always_ff @(posedge clk) begin
    unit_open <= reset || issuing_next || issue_use || issue_last || (|slot_use[STAGES-3:0]) || (|slot_last[STAGES-3:0]);
  end

  csi_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_open),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      slot_use  <= '0;
      slot_last <= '0;
    end else begin
      slot_use  <= {slot_use[STAGES-3:0], issue_use};
      slot_last <= {slot_last[STAGES-3:0], issue_last};
    end
  end

  always_ff @(posedge unit_clk) begin
    slot[0] <= '{rank2: item_rank2, column: issue_column, lane: issue_lane};
    for (int s = 1; s < STAGES - 1; s++) begin
      slot[s] <= slot[s-1];
    end
  end

  // LANE SELECT
  logic [31:0] lane_m00;
  logic [31:0] lane_m11;
  logic [63:0] lane_m01;

  always_comb begin
    lane_m00 = '0;
    lane_m11 = '0;
    lane_m01 = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_lane == 3'(l)) begin
        lane_m00 = gram_m00_all[l*32 +: 32];
        lane_m11 = gram_m11_all[l*32 +: 32];
        lane_m01 = gram_m01_all[l*64 +: 64];
      end
    end
  end

  // STAGE 0: OPERANDS
  logic [31:0] other_diagonal;  // M11 for layer 0, M00 for layer 1
  logic [31:0] cross_i;
  logic [31:0] cross_q;

  always_ff @(posedge unit_clk) begin
    other_diagonal <= issue_column ? lane_m00 : lane_m11;
    cross_i        <= lane_m01[31:0];
    cross_q        <= lane_m01[63:32];
  end

  // STAGE 1: DENOMINATOR AND MAGNITUDES
  logic [32:0] denominator_sum;
  logic [31:0] denominator;
  logic [31:0] cross_abs_i [1:2];
  logic [31:0] cross_abs_q [1:2];
  logic        cross_negative_i [1:4];
  logic        cross_negative_q [1:4];

  assign denominator_sum = {other_diagonal[31], other_diagonal} + 33'd65536;

  always_ff @(posedge unit_clk) begin
    if (!denominator_sum[32] && denominator_sum[31]) begin
      denominator <= 32'h7fff_ffff;
    end else begin
      denominator <= denominator_sum[31:0];
    end
    cross_abs_i[1]      <= cross_i[31] ? 32'd0 - cross_i : cross_i;
    cross_abs_q[1]      <= cross_q[31] ? 32'd0 - cross_q : cross_q;
    cross_negative_i[1] <= cross_i[31];
    cross_negative_q[1] <= cross_q[31];
  end

  assign recip_request = slot_use[1] & slot[1].rank2 & phase_d;
  assign recip_value   = denominator;

  // STAGE 2: BLOCK SHIFT OF M01
  // bitlen(max(|I|, |Q|)) equals bitlen(|I| | |Q|), and only the bits from
  // 15 up count toward k.
  logic [16:0] cross_top;
  logic [4:0]  cross_length;
  logic [4:0]  scale_shift [2:6];

  assign cross_top = cross_abs_i[1][31:15] | cross_abs_q[1][31:15];

  always_comb begin
    cross_length = 5'd0;
    for (int b = 0; b < 17; b++) begin
      if (cross_top[b]) begin
        cross_length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    scale_shift[2]      <= cross_length;
    cross_abs_i[2]      <= cross_abs_i[1];
    cross_abs_q[2]      <= cross_abs_q[1];
    cross_negative_i[2] <= cross_negative_i[1];
    cross_negative_q[2] <= cross_negative_q[1];
  end

  // STAGE 3: SHIFT OF M01
  // One bit more than the result is kept, for the rounding in stage 4.
  logic [32:0] shifted_i;
  logic [32:0] shifted_q;
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  assign shifted_i = {cross_abs_i[2], 1'b0} >> scale_shift[2];
  assign shifted_q = {cross_abs_q[2], 1'b0} >> scale_shift[2];

  always_ff @(posedge unit_clk) begin
    scaled_i            <= shifted_i[15:0];
    scaled_q            <= shifted_q[15:0];
    scale_shift[3]      <= scale_shift[2];
    cross_negative_i[3] <= cross_negative_i[2];
    cross_negative_q[3] <= cross_negative_q[2];
  end

  // STAGE 4: ROUND AND SATURATE
  // The sign is dropped, since only the squares are used. A positive value
  // that rounds to 32768 saturates to 32767.
  logic [16:0] rounded_i;
  logic [16:0] rounded_q;
  logic [15:0] narrow_i;
  logic [15:0] narrow_q;

  assign rounded_i = ({1'b0, scaled_i} + 17'd1) >> 1;
  assign rounded_q = ({1'b0, scaled_q} + 17'd1) >> 1;

  always_ff @(posedge unit_clk) begin
    if (!cross_negative_i[3] && rounded_i[15]) begin
      narrow_i <= 16'd32767;
    end else begin
      narrow_i <= rounded_i[15:0];
    end
    if (!cross_negative_q[3] && rounded_q[15]) begin
      narrow_q <= 16'd32767;
    end else begin
      narrow_q <= rounded_q[15:0];
    end
    scale_shift[4] <= scale_shift[3];
  end

  // STAGE 5: PARTIAL SQUARES
  logic [23:0] square_i_high;
  logic [23:0] square_i_low;
  logic [23:0] square_q_high;
  logic [23:0] square_q_low;

  always_ff @(posedge unit_clk) begin
    square_i_high  <= narrow_i * narrow_i[15:8];
    square_i_low   <= narrow_i * narrow_i[7:0];
    square_q_high  <= narrow_q * narrow_q[15:8];
    square_q_low   <= narrow_q * narrow_q[7:0];
    scale_shift[5] <= scale_shift[4];
  end

  // STAGE 6: POWER AND RECIPROCAL
  // The reciprocal answers four cycles after a stage-1 request, which is the
  // cycle in which its slot is in stage 5. Rank-1 slots take a zero mantissa,
  // so their interference term is zero.
  logic [31:0] power;
  logic [14:0] recip_m;
  logic [5:0]  recip_p;

  always_ff @(posedge unit_clk) begin
    power <= {square_i_high, 8'd0} + {8'd0, square_i_low} + {square_q_high, 8'd0} + {8'd0, square_q_low};
    if (slot_use[5] && slot[5].rank2 && recip_valid) begin
      recip_m <= recip_mantissa[14:0];
      recip_p <= recip_exponent;
    end else begin
      recip_m <= 15'd0;
      recip_p <= 6'd0;
    end
    scale_shift[6] <= scale_shift[5];
  end

  // STAGE 7: PARTIAL PRODUCTS
  // The shift is p + 14 - 2k plus 3, so that it is never negative; the
  // product is taken four bits up to match.
  logic [39:0] product_low;
  logic [38:0] product_high;
  logic [5:0]  product_shift [7:8];

  always_ff @(posedge unit_clk) begin
    product_low      <= power * recip_m[7:0];
    product_high     <= power * recip_m[14:8];
    product_shift[7] <= recip_p + 6'd17 - {scale_shift[6], 1'b0};
  end

  // STAGE 8: PRODUCT
  logic [45:0] product;  // below 2^46, as P <= 2^31 and rm < 2^15

  always_ff @(posedge unit_clk) begin
    product          <= 46'({7'd0, product_low} + {product_high, 8'd0});
    product_shift[8] <= product_shift[7];
  end

  // STAGE 9: PRODUCT SHIFT
  logic [49:0] shifted_product;
  logic [32:0] truncated_low;
  logic        truncated_high;

  assign shifted_product = {product, 4'd0} >> product_shift[8];

  always_ff @(posedge unit_clk) begin
    truncated_low  <= shifted_product[32:0];
    truncated_high <= |shifted_product[49:33];
  end

  // STAGE 10: INTERFERENCE AND SIGNAL
  // The Gram outputs are held for 40 cycles after result_valid, so the
  // signal term is selected again here instead of being carried.
  logic [32:0] rounded_interference;
  logic [31:0] interference;
  logic [31:0] signal;
  logic [31:0] late_m00;
  logic [31:0] late_m11;

  assign rounded_interference = (truncated_low + 33'd1) >> 1;

  always_comb begin
    late_m00 = '0;
    late_m11 = '0;
    for (int l = 0; l < LANES; l++) begin
      if (slot[9].lane == 3'(l)) begin
        late_m00 = gram_m00_all[l*32 +: 32];
        late_m11 = gram_m11_all[l*32 +: 32];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (truncated_high || (&truncated_low)) begin
      interference <= 32'hffff_ffff;
    end else begin
      interference <= rounded_interference[31:0];
    end
    signal <= slot[9].column ? late_m11 : late_m00;
  end

  // STAGE 11: SINR
  logic [33:0] sinr_full;
  logic        sinr_positive [11:13];
  logic [30:0] sinr [11:12];

  assign sinr_full = {{2{signal[31]}}, signal} - {2'b00, interference};

  always_ff @(posedge unit_clk) begin
    sinr_positive[11] <= !sinr_full[33] && (|sinr_full[32:0]);
    sinr[11]          <= sinr_full[30:0];
  end

  // STAGE 12: LEADING ONE
  logic [4:0] sinr_length_comb;
  logic [4:0] sinr_length [12:13];

  always_comb begin
    sinr_length_comb = 5'd0;
    for (int b = 0; b < 31; b++) begin
      if (sinr[11][b]) begin
        sinr_length_comb = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    sinr_length[12]   <= sinr_length_comb;
    sinr[12]          <= sinr[11];
    sinr_positive[12] <= sinr_positive[11];
  end

  // STAGE 13: FRACTION AND LOG
  logic [30:0] normalized;
  logic [12:0] fraction_log_comb;
  logic [12:0] fraction_log;
  logic [3:0]  floor_flags;
  logic        slot_floor;

  assign normalized = sinr[12] << (5'd31 - sinr_length[12]);

  csi_sinr_log u_log (
    .fraction (normalized[29:24]),
    .value    (fraction_log_comb)
  );

  always_comb begin
    floor_flags = '0;
    for (int l = 0; l < LANES; l++) begin
      if (slot[12].lane == 3'(l)) begin
        floor_flags = gram_floor_all[l*4 +: 4];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    fraction_log      <= fraction_log_comb;
    sinr_length[13]   <= sinr_length[12];
    sinr_positive[13] <= sinr_positive[12];
    slot_floor        <= |floor_flags;
  end

  // STAGE 14: CODE
  // Below 17 bits the log sum is negative, and the rounding constant takes
  // the tie away from zero; 63718 is 17 x 6165 - 160 x 256 - 127.
  logic [19:0] code_sum;
  logic [19:0] code_offset;

  assign code_offset = (sinr_length[13] <= 5'd16) ? 20'd63718 : 20'd63717;
  assign code_sum    = 20'(sinr_length[13]) * 20'd6165 + 20'(fraction_log) - code_offset;

  always_ff @(posedge unit_clk) begin
    if (!sinr_positive[13] || code_sum[19]) begin
      code <= 9'd0;
    end else if (code_sum[18:17] != 2'b00) begin
      code <= 9'd511;
    end else begin
      code <= code_sum[16:8];
    end
    code_subband <= subband_base + 4'(slot[13].lane);
    code_column  <= slot[13].column;
    code_floor   <= slot_floor;
  end

  assign code_valid = slot_use[STAGES-2];
  assign item_end   = slot_last[STAGES-2];

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  issue_free: assert property (@(posedge clk) disable iff (reset || !reset_seen) result_valid |-> !issuing);
  recip_in_phase: assert property (@(posedge clk) disable iff (reset || !reset_seen) slot_use[1] && slot[1].rank2 |-> phase_d);
  recip_answered: assert property (@(posedge clk) disable iff (reset || !reset_seen) slot_use[5] && slot[5].rank2 |-> recip_valid);
`endif

endmodule
