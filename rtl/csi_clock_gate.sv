// Clock gate around the kit's integrated clock-gating cell.
module csi_clock_gate (
  input  logic clk,
  input  logic enable,       // registered one cycle ahead by the owner
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
