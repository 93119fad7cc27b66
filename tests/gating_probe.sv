// Passes one clock gate's output to the clock-gating testbench.
module crombec_csi_gating_probe (
  input logic gated_clk
);

  int index = -1;

  initial begin
    index = crombec_csi_gating_tb.register_gate($sformatf("%m"));
    if (index >= 0) begin
      crombec_csi_gating_tb.gated[index] = gated_clk;
    end
  end

  always @(gated_clk) begin
    if (index >= 0) begin
      crombec_csi_gating_tb.gated[index] = gated_clk;
    end
  end

endmodule
