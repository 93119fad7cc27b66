include = "signoff/crombec_csi.limits.toml"
name = "crombec_csi-compact-1228"
design = "design.json"

# FILES
# The derivative's layout and the one synthesis that both layouts start from.
[files]
synth = "build/flow/synth/crombec_csi.v"
def = "build/compact/backend/9_final.def"
gds = "build/compact/backend/final/crombec_csi.gds"

# OUTLINE
# The derivative's own outline goal, as at 983.04 MHz.
[[goal]]
figure = "die_area_um2"
max = 31000

# SPEED GRADE
# 1228.8 MHz, rounded down to 813.80 ps as in the functional constraints.
[[goal]]
figure = "period_ns"
max = 0.8138

# Release 2.0's power targets scaled by the clock ratio, so that the energy per cycle stays.
[[goal]]
figure = "power_mw"
max = 50

[[goal]]
figure = "sequential_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 20

# The workload's activity comes from a run at the speed grade's period, as the functional mode
# times it.
[power]
workload = "test=workload +period_ns=0.8138"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[9]"]
reason = "reserved bit of the input stream's user field, which the interface defines as ignored"
