# Sign-off configuration of the level partition (mrl_level) at the 1333 MHz
# speed grade of release 1.2: release 1.1's function (the patched copy under
# build/eco/src) at a core period of 0.75 ns
include = "signoff/mrl_level_1333.limits.toml"
design = "designs/mrl_level_1333.json"

# The layout under judgement; -D layout=FOLDER points at a trial build
[vars]
layout = "build/g1333/level"

[files]
synth = "$layout/synth/mrl_level.v"
def = "$layout/final/mrl_level.def"
gds = "$layout/final/mrl_level.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrl_level_1333/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mrl_level_1333/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrl_level_1333/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/models/mrl_model_stuck.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv", "build/eco/src/tb/models/mrl_model_stuck.sv"]

# Port budgets of the partition, one set for all four positions. Both sides
# register every port, and each side gets half of the period less the setup
# uncertainty: (0.75 - 0.024) / 2 = 0.363 ns.
[[timing.port]]
name = ["lk_*", "rst_n", "bist_start"]
modes = ["func", "bist"]
input_ns = [0.0, 0.363]

[[timing.port]]
name = ["lr_*", "bist_done", "bist_fail", "bist_status"]
modes = ["func", "bist"]
output_ns = [0.0, 0.363]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Spare cells: the instances spare_<cluster>_* (two NAND2, two NOR2, two
# inverters, a buffer and the cluster's TIELO cell), placed by
# flow/common/spares.tcl for metal-only fixes (plan, section Spare cells).
# Their inputs are tied low and their outputs are open. The structure check
# counts no constant output or unread input among them, so they need no
# [[allow]] entry.
