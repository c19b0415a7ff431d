# ----------------------------------------------------------------------------
# settings_compact.tcl  Overrides of the compact derivative, by stage
# ----------------------------------------------------------------------------

source flow/settings_lp.tcl

# ============================================================================
# Floorplan
# ============================================================================

# 84.7% of the 1.0 die at the same aspect: 3,038 sites by 405 rows, with
# the 1.0 margins of 30 sites and 4 rows. The same start content fills
# about 64% of this core, against the 54% of the 1.0 outline.
set die_width         164.052
set die_height        109.350
set core_width        160.812
set core_height       107.190
set start_utilization 0.64

# Pins keep the spare base's order along every edge. The north centre
# block is the base's, 147 tracks west, which puts clk 0.018 um from the
# middle and the block between the SRAM keep-outs.
# die width, core x0, core y0, core width of the base
set base_outline             {178.200 1.620 1.080 174.960}
set north_block_shift_tracks 147
set edge_pins_file           flow/edge_pins_compact.csv

# ============================================================================
# Power grid
# ============================================================================

# Layers, widths and pitches of the base. M8 and M9, the supply pins, are
# centred in the core: at the base's offset of 1 um, 18 pairs of M9 straps
# would leave 8.1 um bare at the east side, where 19 now fit.
# layer  width  spacing  pitch  offset (um)
set strap_layers {
    M5     0.120  0.072    2.70   0.300
    M6     0.288  0.096    5.40   0.513
    M7     0.544  0.480    5.40   1.000
    M8     1.600  1.600    8.64   3.675
    M9     1.600  1.600    8.64   0.246
}

# ============================================================================
# Placement
# ============================================================================

# Cells fill about 61% of the core outside the SRAMs and their keep-outs at
# the start, against 49% in the base, so the base's 0.62 would spread them
# evenly with no room left for the tree, the spares and repair.
set place_density     0.70

# ============================================================================
# Clock tree and repair
# ============================================================================

# The spare base kept 0.8 ps of the 150 ps stage spread (run 38): its S4
# stage ended at the ECO's 95 ps floor and the output stage at 244.8 ps.
# The inner stages are repaired and lifted 8 ps higher here, for margin.
set inner_stage_margin 80

# ============================================================================
# ECO
# ============================================================================

set eco_stage_target   103
