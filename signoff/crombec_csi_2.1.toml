include = "signoff/crombec_csi.limits.toml"
name = "crombec_csi-2.1"
design = "eco/design.json"

# FILES
# Release 2.1 is a metal-only ECO on release 2.0's routed layout. synth is release 2.0's
# synthesized netlist with the ECO's netlist patch; the project's equivalence run proves the final
# netlist against the patched RTL.
[files]
synth = "build/eco/map/crombec_csi.v"
def = "build/eco/backend/9_final.def"
gds = "build/eco/backend/final/crombec_csi.gds"

# FROZEN
[frozen]
start = "build/backend/9_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a metal-only ECO rewires spare and existing cells of release 2.0's layout on M1 to M5 and keeps its cells, fill, clock tree, pins and upper layers"

# TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 2.0's power targets hold on the ECO layout.
[[goal]]
figure = "power_mw"
max = 40

[[goal]]
figure = "sequential_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 16

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the flag's spare flop keeps its place in its chain"

# FAULTS
# The reserved-beat flag and the bit 35 window of release 2.1, each caught by the bench.
[[fault]]
patch = "tests/faults/reserved_flag_never_set.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_flag_not_cleared.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_flag_config_beat.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_flag_survives_reset.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/bit35_old_event.patch"
build = "make eco-sources"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[9]"]
reason = "reserved bit of the input stream's user field, which the interface defines as ignored"
