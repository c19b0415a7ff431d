# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from the cell rails to the M9 pins
# ----------------------------------------------------------------------------

source flow/settings.tcl
open_stage floorplan

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $strap_layers {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches widened to the deck's via spacing on V6 and V8, which the
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins run on M4 across the macro, and the M5 straps of the
# core grid pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

save_stage pdn
