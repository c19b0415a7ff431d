# ----------------------------------------------------------------------------
# deep_tree.sdc  Clocks of the deep clock tree case
# ----------------------------------------------------------------------------

create_clock -name clk      -period 889   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
