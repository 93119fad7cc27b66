# RELEASE 4.0: THE COMPACT DERIVATIVE
# Read after settings.tcl when the layout is built with LAYOUT=compact; what is not set here is the
# main layout's. The derivative runs only at 983.04 MHz, so its outline is sized from what each
# column must hold (specification, Compact derivative) and not from the 54% starting utilization.

# FLOORPLAN
set settings(core_size)          {203.20 144.72}   ;# frozen at run 14, as the columns' demand sized it; empty to size again
set settings(column_sizing)      demand ;# bay widths from the units' placed areas
set settings(core_utilization)   0.65   ;# the derivative's own starting utilization, which the sizing gives
set settings(utilization_band)   {-0.02 0.06}
set settings(placed_growth)      1.047  ;# placed over netlist area: taps, ties, scan-enable tree, repair (run 13)
set settings(stack_align)        south  ;# both macro stacks against the core's south edge
# The column that each cell's area is counted toward: the west column (ingest strip and the room
# north of u_hd), the east bay (east_bay_cells), or the lane bay, which takes the rest: the lanes
# with their read and issue registers, the sequencer, the memory ports and the top's own logic.
set settings(west_column_cells)  {u_ingest* u_expand* u_pc0*}
# The rooms north of the two stacks and the units that they are given to. What the west column
# leaves of its room goes to the sequencer and the units that work from u_hd's descriptors with it;
# the room north of the macro column joins the lane bay to the east bay and is the lanes'.
set settings(north_room_cells)   {u_sequencer* u_expand* u_search* u_report*}
set settings(column_room_cells)  {g_lane*}
