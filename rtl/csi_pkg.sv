// Sizing parameter and shared widths of Crombec-CSI.
package csi_pkg;

`ifndef CSI_LANES
`define CSI_LANES 3
`endif

  localparam int LANES = `CSI_LANES;   // 3 to 6

  // SCHEDULE SIZES
  localparam int GROUPS_A = (32 + LANES - 1) / LANES;     // lane groups in a phase A pass
  localparam int ROUNDS_HALF = (8 + LANES - 1) / LANES;   // rounds per half band
  localparam int ROUNDS = 2 * ROUNDS_HALF;
  localparam int LANES_LAST = 8 - (ROUNDS_HALF - 1) * LANES;   // lanes active in the last round of a half band

  // OPERAND A SOURCES
  localparam logic [1:0] A_ZERO = 2'd0;
  localparam logic [1:0] A_PORT = 2'd1;   // port-channel word, phase A
  localparam logic [1:0] A_BEAM = 2'd2;   // beam-domain word
  localparam logic [1:0] A_VECTOR = 2'd3;

  // OPERAND B SOURCES
  localparam logic [1:0] B_COEFFICIENT = 2'd0;
  localparam logic [1:0] B_VECTOR = 2'd1;
  localparam logic [1:0] B_LINV = 2'd2;
  localparam logic [1:0] B_RM = 2'd3;

  // PRESETS
  localparam logic [1:0] PRESET_ZERO = 2'd0;
  localparam logic [1:0] PRESET_NOISE = 2'd1;
  localparam logic [1:0] PRESET_VECTOR = 2'd2;   // vector entry shifted left by 12

  // NARROWING MODES
  localparam logic [2:0] NARROW_BEAM = 3'd0;       // shift 13
  localparam logic [2:0] NARROW_PROJECT = 3'd1;    // shift 9
  localparam logic [2:0] NARROW_WHITEN = 3'd2;     // shift 12
  localparam logic [2:0] NARROW_SCALE = 3'd3;      // shift 15 + p[i] - pmin
  localparam logic [2:0] NARROW_GRAM = 3'd4;       // shift e + pmin - 17, 32 bits
  localparam logic [2:0] NARROW_RAW = 3'd5;        // covariance diagonal kept at full width
  localparam logic [2:0] NARROW_DIAGONAL = 3'd6;   // shift e
  localparam logic [2:0] NARROW_OFF = 3'd7;        // shift e

  // LANE VECTOR ENTRIES
  // h of bank b, column c and Rx i is entry 8b + 4c + i, y[c][i] is VECTOR_Y + 4c + i and z[c][i]
  // is VECTOR_Z + 4c + i. The co-user vectors u[k][rx] (4k + rx) and the phase A results (the
  // group number) reuse the h entries. y[c][0] is h[c][0], so entries 16 and 20 do not exist.
  localparam int VECTOR_Y = 16;
  localparam int VECTOR_Z = 24;

  // GRAM DESTINATIONS
  localparam logic [1:0] GRAM_M00 = 2'd0;
  localparam logic [1:0] GRAM_M11 = 2'd1;
  localparam logic [1:0] GRAM_M01 = 2'd2;

endpackage
