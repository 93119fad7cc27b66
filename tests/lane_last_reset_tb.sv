// Reset of 8 cycles from a random register state, watching the last and valid bits of every lane.
module lane_last_reset_tb;

  import csi_pkg::LANES;

  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_EDGE = 6;      // last bits clear from this edge of the reset on
  localparam int IDLE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         s_axis_tready;
  logic [7:0]   scan_out;

  crombec_csi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // PIPELINE BITS
  // Per lane: the issue register, then the operand, multiplier and product stages.
  logic [LANES-1:0] last_bits [4];
  logic [LANES-1:0] valid_bits [4];

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    assign last_bits[0][l] = dut.g_lane[l].op_last;
    assign last_bits[1][l] = dut.g_lane[l].u_lane.o_last;
    assign last_bits[2][l] = dut.g_lane[l].u_lane.m1_last;
    assign last_bits[3][l] = dut.g_lane[l].u_lane.p_last;
    assign valid_bits[0][l] = dut.g_lane[l].op_valid;
    assign valid_bits[1][l] = dut.g_lane[l].u_lane.o_valid;
    assign valid_bits[2][l] = dut.g_lane[l].u_lane.m1_valid;
    assign valid_bits[3][l] = dut.g_lane[l].u_lane.p_valid;
  end

  function automatic int count_ones(input logic [LANES-1:0] bits [4]);
    int total = 0;
    for (int stage = 0; stage < 4; stage++) begin
      total += $countones(bits[stage]);
    end
    return total;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  initial begin
    int edge_count;

    #0.25;
    $display("FIGURE start_last_bits %0d", count_ones(last_bits));

    // RESET
    // rst_n is sampled low at the first eight edges, so the internal reset is high from edge 2 to 9.
    edge_count = 0;
    repeat (RESET_CYCLES + 1) begin
      @(posedge clk);
      edge_count++;
      if (edge_count == RESET_CYCLES) begin
        rst_n <= 1'b1;
      end
      @(negedge clk);
      if (edge_count >= CLEAR_EDGE) begin
        for (int stage = 0; stage < 4; stage++) begin
          if (last_bits[stage] !== '0) begin
            fail($sformatf("last bits %b at stage %0d after edge %0d of the reset", last_bits[stage], stage, edge_count));
          end
          if (valid_bits[stage] !== '0) begin
            fail($sformatf("valid bits %b at stage %0d after edge %0d of the reset", valid_bits[stage], stage, edge_count));
          end
        end
      end
    end

    // IDLE
    // With no input, a last bit may only travel with its lane's valid bit.
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      for (int stage = 0; stage < 4; stage++) begin
        if ((last_bits[stage] & ~valid_bits[stage]) !== '0) begin
          fail($sformatf("last bits %b without valid bits %b at stage %0d after reset", last_bits[stage], valid_bits[stage], stage));
        end
      end
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
