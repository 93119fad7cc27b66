// Conditions on the sequencer's decode and issue fields, bound into csi_sequencer for its proofs.
module decode_last_check
  import csi_pkg::*;
(
  input logic             decode_last,
  input logic             decode_valid,
  input logic [LANES-1:0] decode_lanes,
  input logic             last_next,
  input logic [LANES-1:0] valid_next,
  input logic [LANES-1:0] gate_enable
);

  // The proofs name these wires, so synthesis passes must keep them.
  (* keep *) logic decode_ok;   // a decoded last is valid and includes lane 0
  (* keep *) logic issue_ok;    // the same at the issue fields, a cycle before the lanes
  (* keep *) logic reset_ok;    // no last at issue and every lane gate open

  assign decode_ok = !decode_last || (decode_valid && decode_lanes[0]);
  assign issue_ok = !last_next || valid_next[0];
  assign reset_ok = !last_next && (&gate_enable);

endmodule

bind csi_sequencer decode_last_check u_decode_last_check (
  .decode_last  (decode_op.last),
  .decode_valid (decode_op.valid),
  .decode_lanes (decode_op.lanes),
  .last_next    (op_last_next),
  .valid_next   (op_valid_next),
  .gate_enable  (lane_gate_enable)
);
