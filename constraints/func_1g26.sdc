# ----------------------------------------------------------------------------
# func_1g26.sdc  Functional mode constraints of the 1.26 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 793   [get_ports clk]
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

if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Shift is timed in shift.sdc, so the scan enable is held low here. The
    # layout flow sets ::scan_en_free to time shift paths for hold repair too.
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Clock crossings
# ============================================================================

# The clocks are asynchronous. Requests and acknowledges cross through
# two-flop synchronizers and the handshake words are held while they cross,
# so each crossing needs only a bound of one core period.
set_max_delay 793 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, for the same reason.
set_max_delay 793 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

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

# Samples in and out, and the core reset
set_input_delay  {*}$core_clock -min 0   [get_ports {smp_in_* rst_n}]
set_input_delay  {*}$core_clock -max 400 [get_ports {smp_in_* rst_n}]
set_output_delay {*}$core_clock -min 0   [get_ports smp_out_*]
set_output_delay {*}$core_clock -max 400 [get_ports smp_out_*]

# Neighbor edge samples
set_input_delay  {*}$core_clock -min 0   [get_ports {west_in_* east_in_*}]
set_input_delay  {*}$core_clock -max 315 [get_ports {west_in_* east_in_*}]
set_output_delay {*}$core_clock -min 0   [get_ports {west_out_* east_out_*}]
set_output_delay {*}$core_clock -max 315 [get_ports {west_out_* east_out_*}]

# Decision errors
set_input_delay  {*}$core_clock -min 0   [get_ports err_in_*]
set_input_delay  {*}$core_clock -max 445 [get_ports err_in_*]

# Combiner
set_input_delay  {*}$core_clock -min 0   [get_ports csum_in_*]
set_input_delay  {*}$core_clock -max 485 [get_ports csum_in_*]
set_output_delay {*}$core_clock -min 0   [get_ports psum_out_*]
set_output_delay {*}$core_clock -max 485 [get_ports psum_out_*]

# Scan ports. Chain 7 begins with every ring_clk flop, so its input counts
# from ring_clk. Counted from clk, the 400 ps budget would hold the path into
# the first ring flop to the one-period crossing bound.
set ring_scan_inputs [get_ports {scan_in[7]}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_input_delay  {*}$core_clock -max 400 $core_scan_inputs
set_input_delay  {*}$ring_clock -min 0   $ring_scan_inputs
set_input_delay  {*}$ring_clock -max 400 $ring_scan_inputs
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]
set_output_delay {*}$core_clock -max 400 [get_ports scan_out*]

# Configuration ring and its reset
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in ring_shift ring_update ring_capture ring_rst_n}]
set_input_delay  {*}$ring_clock -max 4000 [get_ports {ring_in ring_shift ring_update ring_capture ring_rst_n}]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_out]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out]
