# Sign-off configuration of release 1.1's top with the clock entry buffers
# of release 1.3 and the core reset hold, a metal-only ECO on the patched
# copy under build/reset/src
include = ["signoff/mrl_top.limits.toml", "signoff/mrl_top_bumps.toml"]
name = "mrl_top-reset"
design = "designs/mrl_top_reset.json"

# The layouts under judgement; -D layout=FOLDER and -D level=FOLDER point at
# trial builds
[vars]
layout = "build/reset/top"
level = "build/level"

[files]
synth = "build/reset/synth_top/mrl_top.v"
def = "$layout/final/mrl_top.def"
gds = "$layout/final/mrl_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrl_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mrl_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrl_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv", "build/eco/src/tb/models/mrl_model_stuck.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/models/mrl_model_stuck.sv"]

# The hardened level partition, from its own build
[[macro]]
name = "mrl_level"
lef = "$level/final/mrl_level.lef"
gds = "$level/final/mrl_level.gds"
lib = { slow = "$level/final/mrl_level_SS.lib", typical = "$level/final/mrl_level_TT.lib", fast = "$level/final/mrl_level_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Ring-side inputs are sampled by two-flop synchronisers in the ring domain;
# the resets by their own synchronisers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "reset pins, asynchronous at the pins, each synchronised in its own domain by two flops"
modes = ["func", "bist", "shift"]

# The ring and core domains exchange register transfers by four-phase
# handshakes: each request and acknowledge, and the core's reset level seen
# from the ring, enter the other domain through a two-flop synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_reset_level_q", "u_control.u_regs.u_reply.req_q", "u_control.u_regs.u_xfer.ack_q", "u_control.u_ring_node.u_reply.ack_q", "u_control.u_ring_node.u_xfer.req_q"]
reason = "four-phase handshake request and acknowledge, and the core reset level, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_control.u_ring_reset_sync.second_stage"]
reason = "the ring domain's synchronised reset reaches the core domain only through the core's own synchroniser"

# Handshake words stay stable from before the request rises until the
# acknowledge returns, and are taken only on the synchronised request.
[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.u_reply.data_q"]
to = ["u_control.u_ring_node.u_reply.data_q"]
reason = "reply word held while its request is high, loaded on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_node.u_xfer.data_q"]
to = ["u_control.u_regs.u_xfer.data_q"]
reason = "transfer word held while its request is high, loaded on the synchronised request"

# Spare cells: the instances spare_<cluster>_* (two NAND2, two NOR2, two
# inverters, a buffer and the cluster's TIELO cell), placed by
# flow/common/spares.tcl for metal-only fixes (plan, section Spare cells).
# Their inputs are tied low and their outputs are open. The structure check
# counts no constant output or unread input among them, so they need no
# [[allow]] entry.

# The core's handshakes read the ring level through one inverter. Its
# output net now goes through a spare NAND2 and a spare inverter, with the
# level's QN on the NAND2's other input. The spares stand placed and tied, so
# nothing below the first metal layers or in the clock tree changes.
[frozen]
start = "build/entry/top/final/mrl_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only ECO on the routed top with the clock entry buffers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The inverter's output net and the level's QN net change their pins, and
# so do the two new nets and the tie nets of the spares' clusters. A few
# neighbours may be moved by the router.
[[goal]]
figure = "nets_rerouted"
max = 8
