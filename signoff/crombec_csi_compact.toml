include = "signoff/crombec_csi.limits.toml"
name = "crombec_csi-compact"
design = "design.json"

# FILES
# The netlist is the one synthesis that both layouts start from.
[files]
synth = "build/flow/synth/crombec_csi.v"
def = "build/compact/backend/9_final.def"
gds = "build/compact/backend/final/crombec_csi.gds"

# OUTLINE
# The derivative's own outline goal, 12.6% below release 3.0's 35,475.5 um2.
[[goal]]
figure = "die_area_um2"
max = 31000

# POWER
# Release 2.0's own targets, in the workload run at TT with the per-macro figures of the limits.
[[goal]]
figure = "power_mw"
max = 40

[[goal]]
figure = "sequential_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 16

# MODES
# The layout is built at 813.80 ps, and this configuration times it at 983.04 MHz only.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "1017.25" }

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

# CLOCK-GATING BENCH
[[extra_bench]]
top = "crombec_csi_gating_tb"
files = ["tests/gating_probe.sv", "tests/gating_tb.sv"]
plusargs = ["+test=reset_idle", "+test=reset_busy", "+test=workload", "+test=small", "+test=order_errors", "+test=config_errors", "+test=stall"]

# FAULTS
# The saturation flag of release 1.1, each fault caught by the bench.
[[fault]]
patch = "tests/faults/flag_held_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_no_inverse.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_not_cleared.patch"
fails = "bench"

# The clock gates of release 2.0, each caught by the bench.
[[fault]]
patch = "tests/faults/sram_gate_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/group_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unit_gate_closed.patch"
fails = "bench"

# The reserved-beat flag and the bit 35 window of release 2.1, each caught by the bench.
[[fault]]
patch = "tests/faults/reserved_flag_never_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_flag_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_flag_config_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_flag_survives_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bit35_old_event.patch"
fails = "bench"

# The input's hold behind a configuration beat that waits for the write buffer, caught by the bench.
[[fault]]
patch = "tests/faults/config_beat_ready.patch"
fails = "bench"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tuser[9]"]
reason = "reserved bit of the input stream's user field, which the interface defines as ignored"
