// Best candidate per rank of a hypothesis, by the sum of its SINR codes.
module csi_search (
  input  logic              clk,
  input  logic              test_enable,          // scan_en
  input  logic              reset,

  // CODES FROM THE SINR UNIT
  input  logic              code_valid,
  input  logic [8:0]        code,
  input  logic [3:0]        code_subband,
  input  logic              code_column,
  input  logic              code_floor,
  input  logic              item_end,
  input  logic              item_rank2,
  input  logic [2:0]        item_hypothesis,
  input  logic [2:0]        item_candidate,
  input  logic              item_second_valid,
  input  logic              item_last_round,
  input  logic              item_last_item,

  // RESULTS TO THE REPORT
  output logic              block_valid,
  input  logic              block_ready,
  output logic [2:0]        block_hypothesis,
  output logic              block_floor,
  output logic [2:0]        block_rank1_position,
  output logic [13:0]       block_rank1_metric,
  output logic [16*9-1:0]   block_rank1_codes,    // subband n in bits 9n+8:9n
  output logic [2:0]        block_rank2_position,
  output logic [13:0]       block_rank2_metric,
  output logic [32*9-1:0]   block_rank2_codes,    // subband s, layer l in bits 9(2s+l)+8:9(2s+l)
  output logic              search_handoff_done
);

  // CURRENT CANDIDATE
  // Codes are kept by (subband, column): the two layers at rank 2, or the
  // two members 2i and 2i+1 of a rank-1 pair.
  logic [31:0][8:0] current_code;
  logic [12:0]      metric_column [2];
  logic             finish;
  logic             unit_clk;
  logic             handoff;

  // UNIT CLOCK GATE
  // Clocked from the first code until the block has been handed off
  csi_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (reset || code_valid || item_end || finish || handoff || search_handoff_done),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (code_valid) begin
      current_code[{code_subband, code_column}] <= code;
    end
  end

  // ITEM FINISH
  logic       finish_rank2;
  logic [2:0] finish_hypothesis;
  logic [2:0] finish_candidate;
  logic       finish_second_valid;
  logic       finish_last_round;
  logic       finish_last_item;
  logic       candidate_done;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      finish <= 1'b0;
    end else begin
      finish <= item_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (item_end) begin
      finish_rank2        <= item_rank2;
      finish_hypothesis   <= item_hypothesis;
      finish_candidate    <= item_candidate;
      finish_second_valid <= item_second_valid;
      finish_last_round   <= item_last_round;
      finish_last_item    <= item_last_item;
    end
  end

  assign candidate_done = finish & finish_last_round;

  // METRICS
  always_ff @(posedge unit_clk) begin
    if (reset || candidate_done) begin
      metric_column[0] <= 13'd0;
      metric_column[1] <= 13'd0;
    end else if (code_valid) begin
      metric_column[code_column] <= metric_column[code_column] + 13'(code);
    end
  end

  // COMPARISON
  // Strictly greater replaces, so a tie keeps the lower list position. The
  // pair's first member is compared before its second.
  logic        best_rank1_valid;
  logic        best_rank2_valid;
  logic [13:0] rank2_metric;
  logic        rank2_wins;
  logic        first_wins;
  logic [13:0] leading_metric;
  logic        second_wins;
  logic        winner_column;

  assign rank2_metric   = {1'b0, metric_column[0]} + {1'b0, metric_column[1]};
  assign rank2_wins     = !best_rank2_valid || (rank2_metric > block_rank2_metric);
  assign first_wins     = !best_rank1_valid || ({1'b0, metric_column[0]} > block_rank1_metric);
  assign leading_metric = first_wins ? {1'b0, metric_column[0]} : block_rank1_metric;
  assign second_wins    = finish_second_valid && ({1'b0, metric_column[1]} > leading_metric);
  assign winner_column  = second_wins;

  // BEST RESULTS
  // Each rank's best is loaded at most once per candidate, so it has its own gate on the free clock
  logic rank1_clk;
  logic rank2_clk;

  csi_clock_gate u_gate_rank1 (
    .clk         (clk),
    .enable      (candidate_done && !finish_rank2),
    .test_enable (test_enable),
    .gated_clk   (rank1_clk)
  );

  csi_clock_gate u_gate_rank2 (
    .clk         (clk),
    .enable      (candidate_done && finish_rank2),
    .test_enable (test_enable),
    .gated_clk   (rank2_clk)
  );

  always_ff @(posedge rank2_clk) begin
    if (candidate_done && finish_rank2 && rank2_wins) begin
      block_rank2_metric   <= rank2_metric;
      block_rank2_position <= finish_candidate;
      block_rank2_codes    <= current_code;
    end
  end

  always_ff @(posedge rank1_clk) begin
    if (candidate_done && !finish_rank2 && (first_wins || second_wins)) begin
      block_rank1_metric   <= second_wins ? {1'b0, metric_column[1]} : {1'b0, metric_column[0]};
      block_rank1_position <= {finish_candidate[1:0], winner_column};
      for (int s = 0; s < 16; s++) begin
        block_rank1_codes[s*9 +: 9] <= current_code[{4'(s), winner_column}];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (finish && finish_last_item) begin
      block_hypothesis <= finish_hypothesis;
    end
  end

  // HAND-OFF
  assign handoff = block_valid & block_ready;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      best_rank1_valid    <= 1'b0;
      best_rank2_valid    <= 1'b0;
      block_floor         <= 1'b0;
      block_valid         <= 1'b0;
      search_handoff_done <= 1'b0;
    end else begin
      search_handoff_done <= handoff;
      if (handoff) begin
        best_rank1_valid <= 1'b0;
        best_rank2_valid <= 1'b0;
        block_floor      <= 1'b0;
        block_valid      <= 1'b0;
      end else begin
        if (candidate_done && finish_rank2) begin
          best_rank2_valid <= 1'b1;
        end
        if (candidate_done && !finish_rank2) begin
          best_rank1_valid <= 1'b1;
        end
        if (code_valid && code_floor) begin
          block_floor <= 1'b1;
        end
        if (finish && finish_last_item) begin
          block_valid <= 1'b1;
        end
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  no_code_at_finish: assert property (@(posedge clk) disable iff (reset || !reset_seen) finish |-> !code_valid);
  no_code_while_offered: assert property (@(posedge clk) disable iff (reset || !reset_seen) block_valid |-> !code_valid && !item_end);
`endif

endmodule
