// Best candidate per rank of a hypothesis, by the sum of its SINR codes.
module csi_search (
  input  logic              clk,
  input  logic              test_enable,          // scan_en
  input  logic              reset,

  // CODES FROM THE SINR UNIT
  input  logic              code_valid,           // a cycle ahead of the code
  input  logic [8:0]        code,
  input  logic [3:0]        code_subband,
  input  logic              code_column,
  input  logic              code_floor,
  input  logic              item_end,             // a cycle ahead of the item's last code
  input  logic              item_rank2,
  input  logic [2:0]        item_hypothesis,
  input  logic [2:0]        item_candidate,
  input  logic              item_second_valid,
  input  logic              item_last_round,
  input  logic              item_last_item,

  // RESULTS TO THE REPORT
  output logic              block_valid,          // the block is offered in the next cycle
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

  // CODE TAGS
  // code_valid and item_end arrive a cycle ahead of the code and are registered here, so that
  // the unit gate's enable is known a cycle ahead.
  logic code_taken;
  logic item_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      code_taken <= 1'b0;
      item_done  <= 1'b0;
    end else begin
      code_taken <= code_valid;
      item_done  <= item_end;
    end
  end

  // CURRENT CANDIDATE
  // Codes are kept by (subband, column): the two layers at rank 2, or the
  // two members 2i and 2i+1 of a rank-1 pair.
  logic [31:0][8:0] current_code;
  logic [12:0]      metric_column [2];
  logic             finish;
  logic             unit_clk;
  logic             offered;
  logic             offered_next;
  logic             handoff;
  logic             unit_open;

  // UNIT CLOCK GATE
  // Clocked from the first code until the block has been handed off. The report takes a block
  // when it is ready, which is not known a cycle ahead, so the unit is clocked for the whole
  // time that a block is offered.
  always_ff @(posedge clk) begin
    unit_open <= reset || code_valid || item_end || item_done || offered_next || handoff;
  end

  csi_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_open),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (code_taken) begin
      current_code[{code_subband, code_column}] <= code;
    end
  end

  // ITEM FINISH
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
      finish <= item_done;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (item_done) begin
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
    end else if (code_taken) begin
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
  // Each rank's best is loaded at most once per candidate, so it has its own gate on the free
  // clock, enabled from a flag set with finish.
  logic rank1_done;
  logic rank2_done;
  logic rank1_clk;
  logic rank2_clk;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      rank1_done <= 1'b0;
      rank2_done <= 1'b0;
    end else begin
      rank1_done <= item_done && item_last_round && !item_rank2;
      rank2_done <= item_done && item_last_round && item_rank2;
    end
  end

  csi_clock_gate u_gate_rank1 (
    .clk         (clk),
    .enable      (rank1_done),
    .test_enable (test_enable),
    .gated_clk   (rank1_clk)
  );

  csi_clock_gate u_gate_rank2 (
    .clk         (clk),
    .enable      (rank2_done),
    .test_enable (test_enable),
    .gated_clk   (rank2_clk)
  );

  always_ff @(posedge rank2_clk) begin
    if (rank2_done && rank2_wins) begin
      block_rank2_metric   <= rank2_metric;
      block_rank2_position <= finish_candidate;
      block_rank2_codes    <= current_code;
    end
  end

  always_ff @(posedge rank1_clk) begin
    if (rank1_done && (first_wins || second_wins)) begin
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
  // The report sees the offer a cycle ahead on block_valid, so that its own gate enables are
  // registers too.
  assign handoff      = offered & block_ready;
  assign offered_next = !reset && !handoff && (offered || (finish && finish_last_item));
  assign block_valid  = offered_next;

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      best_rank1_valid    <= 1'b0;
      best_rank2_valid    <= 1'b0;
      block_floor         <= 1'b0;
      search_handoff_done <= 1'b0;
    end else begin
      search_handoff_done <= handoff;
      if (handoff) begin
        best_rank1_valid <= 1'b0;
        best_rank2_valid <= 1'b0;
        block_floor      <= 1'b0;
      end else begin
        if (rank2_done) begin
          best_rank2_valid <= 1'b1;
        end
        if (rank1_done) begin
          best_rank1_valid <= 1'b1;
        end
        if (code_taken && code_floor) begin
          block_floor <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    offered <= offered_next;
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;  // checks wait for the first reset

  always_ff @(posedge clk) reset_seen <= reset_seen || reset;

  no_code_at_finish: assert property (@(posedge clk) disable iff (reset || !reset_seen) finish |-> !code_taken);
  no_code_while_offered: assert property (@(posedge clk) disable iff (reset || !reset_seen) offered |-> !code_taken && !item_done);
  done_at_finish: assert property (@(posedge clk) disable iff (reset || !reset_seen) rank1_done || rank2_done |-> candidate_done);
  finish_done: assert property (@(posedge clk) disable iff (reset || !reset_seen) candidate_done |-> rank1_done || rank2_done);
`endif

endmodule
