# ----------------------------------------------------------------------------
# parakou_jc_lp.toml  Sign-off of the low-power revision
# ----------------------------------------------------------------------------

include = "signoff/parakou_jc_lp.limits.toml"
design  = "eco/parakou_jc_eco1.json"

[vars]
layout = "build/lp/final/parakou_jc.def"

[files]
synth = "build/lp/synth/parakou_jc.v"
def   = "$layout"
gds   = "build/lp/final/parakou_jc.gds"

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
# Outline and pins of release 1.1
# ============================================================================

# Placement and the clock tree are free, since the revision is laid out
# afresh. The floorplan check holds the SRAM places and orientation.
[frozen]
start  = "build/eco1/final/parakou_jc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision drops into the slice row that the top planned for 1.1, so outline, pin places, pin layers and pin order stay those of 1.1"
