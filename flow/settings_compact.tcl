# FLOORPLAN
set settings(core_size)          {203.20 144.72}   ;# frozen at run 14, as the columns' demand sized it; empty to size again
set settings(column_sizing)      demand ;# bay widths from the units' placed areas
set settings(core_utilization)   0.65   ;# the derivative's own, as the sizing gives it
set settings(utilization_band)   {-0.02 0.06}
set settings(placed_growth)      1.047  ;# placed over netlist area in run 13
set settings(stack_align)        south  ;# both macro stacks against the core's south edge
# Cells that neither the west column nor the east bay names count toward the lane bay.
set settings(west_column_cells)  {u_ingest* u_expand* u_pc0*}

# ROOMS
# The room north of u_hd goes to the sequencer and the units that take u_hd's descriptors from it,
# and the room north of the macro column goes to the lanes.
set settings(north_room_cells)   {u_sequencer* u_expand* u_search* u_report*}
set settings(column_room_cells)  {g_lane*}
