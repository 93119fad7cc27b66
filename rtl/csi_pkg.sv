// Sizing parameter and shared widths of Crombec-CSI.
package csi_pkg;

`ifndef CSI_LANES
`define CSI_LANES 4
`endif

  localparam int LANES = `CSI_LANES;   // 3 to 6

endpackage
