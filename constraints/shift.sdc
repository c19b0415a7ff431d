# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The tester pulses both clocks in phase, so they are timed together.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================

# The scan enable is high for the whole of shift.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets, from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture ring_rst_n}]
set core_inputs [get_ports {smp_in_* rst_n west_in_* east_in_* err_in_* csum_in_* scan_en scan_in*}]

set_input_delay  {*}$core_clock -min 0    $core_inputs
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_output_delay {*}$core_clock -min 0    [get_ports {smp_out_* west_out_* east_out_* psum_out_* scan_out*}]
set_output_delay {*}$core_clock -max 4000 [get_ports {smp_out_* west_out_* east_out_* psum_out_* scan_out*}]

set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out]
