# ----------------------------------------------------------------------------
# parakou_jc_eco2.toml  Sign-off of ECO 2 on the spare base
# ----------------------------------------------------------------------------

include = "signoff/parakou_jc_lp.limits.toml"
design  = "eco2/parakou_jc_eco2.json"

[vars]
layout = "build/eco2/final/parakou_jc.def"
base   = "build/lp/final/parakou_jc.def"

[files]
synth = "build/eco2/synth/parakou_jc.v"
def   = "$layout"
gds   = "build/eco2/final/parakou_jc.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's model ORs a write into the old word, so the project's own model
# stands in for it in every simulation.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after global placement and again by clock leaf once the tree is built"

# Lockup latches stand where a chain passes from ring_clk flops to clk flops.
[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "scan lockup latches between the ring_clk and clk parts of a chain"

# ============================================================================
# Clock crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_u_q", "u_ring.req_c_q", "u_config.ack_u_q", "u_config.ack_c_q", "u_config.core_rst_flag"]
reason = "four-phase requests and acknowledges, and the core's reset state, each pass a jc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow_q"]
reason = "the shadow copy holds still while the update request is high, and the pending copy loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_q"]
reason = "the snapshot holds still while the capture acknowledge is high, and the shift register loads it only on the synchronized acknowledge"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Frozen spare base
# ============================================================================

# ECO 2 changes only metal and vias: every cell of the spare base, fill
# included, keeps its master and place, and the layers named here keep
# every shape. The nets that the ECO reroutes lose their old wires up to
# M4, so M1 and the layers from V4 up are held. The check counts the M1
# pad of each pin via that changes net or is new as an M1 change, although
# every such pad lies inside the cell's M1 pin; the pending list carries
# that item, and scripts/m1_mask.py shows the M1 mask unchanged.
[frozen]
start  = "$base"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 is made in metal and vias only on the spare base, whose base masks are committed first"

# ECO 2's own bounds, from the mapped patch (4 spare gates and one spare
# flop) before the sign-off run. 13 nets are rerouted: 4 new, 6 that gain
# a spare input and 3 that lose one (two tie nets and the old tie of
# snapshot bit 51). Every other net is held while the router runs, so none
# moves. Two more are left for a delay cell on a hold miss (its new net
# and its group's tie net).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 15
