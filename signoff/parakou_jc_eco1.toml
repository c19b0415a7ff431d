# ----------------------------------------------------------------------------
# parakou_jc_eco1.toml  Sign-off of release 1.1, ECO 1 on 1.0
# ----------------------------------------------------------------------------

include = "signoff/parakou_jc.limits.toml"
design  = "eco/parakou_jc_eco1.json"

[vars]
layout = "build/eco1/final/parakou_jc.def"

[files]
synth = "build/eco1/synth/parakou_jc.v"
def   = "$layout"
gds   = "build/eco1/final/parakou_jc.gds"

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
# Frozen 1.0 layout
# ============================================================================

# The 1.0 final layout, run 13. Fillers are not compared, so the fillers
# that gave way to new cells need no entry.
[frozen]
start  = "build/final/parakou_jc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_phase.u3_hold_q$_DFF_P_",                 # new sink on a leaf of the u3 gate
    "u_config.limit_seen_q$_DFF_P_",             # new sink on a free clk leaf
    "u_config.hold_seen_q$_DFF_P_",              # new sink on a free clk leaf
    "u_config.snapshot_q[49]$_DFF_P__1221",      # tie cell of the old constant data input
    "u_config.snapshot_q[50]$_DFF_P__1220",      # tie cell of the old constant data input
]
reason = "the three new registers of ECO 1 are new sinks of existing clock-tree leaves, with no tree cell added or moved; the two tie cells held snapshot bits 49 and 50 at zero in 1.0 and drive nothing once those bits take the status"

# ECO 1's own bounds, derived from the synthesized cones (ECO 1 plan,
# section 5.1) before the sign-off run
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 2

[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 100
