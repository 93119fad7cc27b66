include = "signoff/crombec_csi.limits.toml"
name = "crombec_csi-1.1"
design = "eco/design.json"

# FILES
# Release 1.1 is a functional ECO on release 1.0's routed database. synth is release 1.0's
# synthesized netlist with the ECO's netlist patch; the project's equivalence run proves the final
# netlist against the patched RTL. A fresh synthesis of the patched RTL rebuilds the multipliers of
# every unit, and the comparison with it leaves their registers undecided
# (runs/r05_saturation_eco.rst).
[files]
synth = "build/eco/netlist/crombec_csi.v"
def = "build/eco/backend/9_final.def"
gds = "build/eco/backend/final/crombec_csi.gds"

# FROZEN
[frozen]
start = "build/backend/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "an ECO adds cells into free sites of release 1.0's routed layout and moves no start cell"

# TARGETS
# The netlist patch holds 369 cells. The stage adds a clock buffer for the solver's new registers and
# hold buffers only where a new path needs them.
[[goal]]
figure = "cells_added"
max = 400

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO adds its registers as scan flops"

# FAULTS
[[fault]]
patch = "tests/faults/flag_held_low.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_no_inverse.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_not_cleared.patch"
build = "make eco-sources"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[9]"]
reason = "reserved bit of the input stream's user field, which the interface defines as ignored"
