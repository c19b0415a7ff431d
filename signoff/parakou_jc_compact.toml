# ----------------------------------------------------------------------------
# parakou_jc_compact.toml  Sign-off of the compact derivative
# ----------------------------------------------------------------------------

include = "signoff/parakou_jc_compact.limits.toml"
design  = "compact/parakou_jc_compact.json"

[vars]
layout = "build/compact/final/parakou_jc.def"

[files]
synth = "build/compact/synth/parakou_jc.v"
def   = "$layout"
gds   = "build/compact/final/parakou_jc.gds"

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
# Ports and pin order of the spare base
# ============================================================================

# The outline is smaller, so pin places and placement are the derivative's
# own. The floorplan check holds the die, the core and the SRAM places.
[frozen]
start  = "build/lp/final/parakou_jc.def"
keep   = ["ports", "pin_order"]
reason = "the derivative replaces the slice in a shorter row, so its ports and their order along every edge stay those of the spare base"
