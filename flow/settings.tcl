# SETUP
set settings(site)               asap7sc7p5t
set settings(cell_vts)           {L SL}
set settings(liberty_vts)        {LVT SLVT}
set settings(corner)             SS
set settings(macros)             {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set settings(dont_use)           {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set settings(tie_cells)          {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set settings(threads)            8      ;# every layout stage; results repeat exactly at one count only

# FLOORPLAN
set settings(core_utilization)   0.54
set settings(core_size)          {218.376 154.98}   ;# frozen outline, from the first synthesis at 54%; empty to size again
set settings(die_aspect)         1.4    ;# width over height
set settings(utilization_band)   {-0.02 0.10}  ;# placed against the target, taps and repair included
set settings(core_margin)        2.16
set settings(ingest_width)       14.04  ;# west of u_pc0, also its pin face
set settings(column_sizing)      share  ;# bays split the free width by lane_share; demand sizes them
set settings(lane_share)         0.62   ;# of the width left between the port-channel pair and the macro column
set settings(stack_align)        middle ;# macro stacks about the core's middle, or south
set settings(bay_min_width)      20.0
set settings(pin_channel)        4.32   ;# least free width in front of a macro's pin face
set settings(macro_halo)         0.54   ;# rows and cells keep out
set settings(macro_gap)          1.08   ;# between stacked macros
set settings(tap_cell)           TAPCELL_ASAP7_75t_L
set settings(tap_distance)       25
set settings(west_pin_span)      0.6    ;# middle share of the west edge for s_axis_
set settings(east_pin_span)      0.6    ;# middle share of the east edge for m_axis_
set settings(stream_pin_layer)   M4
set settings(control_pin_layer)  M5

# POWER GRID
set settings(rail_width)         0.018
set settings(rail_pitch)         0.54
set settings(m5_strap)           {0.12 2.16 0.072}   ;# width pitch spacing
set settings(m6_strap)           {0.288 4.32 0.096}
set settings(m7_strap)           {0.544 21.6 0.4}
set settings(m8_strap)           {1.6 21.6 1.0}
set settings(m9_strap)           {1.6 21.6 1.0}
set settings(m6_m7_cut_pitch)    0.078
set settings(m8_m9_cut_pitch)    0.114
set settings(m8_rc)              {8.4e-3 0}   ;# resistance capacitance per um
set settings(m9_rc)              {8.9e-3 0}

# SPARE CELLS
set settings(spare_pitch)        25.0   ;# grid of groups, both ways
set settings(spare_reach)        6.0    ;# from its grid point, or the group is left out
set settings(spare_group)        {
  tie0 TIELOx1_ASAP7_75t_L  inv0 INVx1_ASAP7_75t_L  inv1 INVx1_ASAP7_75t_L  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L  nor2 NOR2x1_ASAP7_75t_L  flop SDFHx1_ASAP7_75t_L
  tie1 TIEHIx1_ASAP7_75t_L  aoi22 AOI22x1_ASAP7_75t_L  oai22 OAI22x1_ASAP7_75t_L  xor2 XOR2x1_ASAP7_75t_L
}

# PLACEMENT
set settings(place_density)      0.62
set settings(place_seed)         1      ;# placement differs by tens of ps from seed to seed
set settings(port_strip)         10.8   ;# stream port registers lie within this of their edge
set settings(port_strip_fill)    0.5    ;# of the strip that holds them
set settings(port_strip_least)   1.62
set settings(lane_bay_cells)     {g_lane*}
set settings(east_bay_cells)     {u_solver* u_recip* u_gate_solver* u_gate_recip* u_sinr* u_search* u_report*}
set settings(bay_regions)        {}     ;# bays whose cells are held to them
set settings(scan_chains)        8
set settings(scan_band)          5.4    ;# height of one serpentine band of a chain

# ROUTING
set settings(signal_layers)      M2-M7
set settings(clock_layers)       M4-M7
set settings(power_layers)       {M1 M2 M5 M6 M7 M8 M9}
