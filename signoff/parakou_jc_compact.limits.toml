# Parakou-JC compact derivative of release 1.4, sign-off limits from the specification

kind  = "block"
kit   = "asap7"
cells = 100000                       # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                      # static drop on each rail

[routing]
top_layer        = "M7"              # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.0        # counted for each SRAM in the drop

[timing]
max_delay_ns = 0.889                 # crossings between the clocks, one core period

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# Neighbor edge samples

[[timing.port]]
name     = ["west_in_*", "east_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.315]

[[timing.port]]
name      = ["west_out_*", "east_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.315]

# Sample input, core reset and resampled output

[[timing.port]]
name     = ["smp_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["smp_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# Decision errors

[[timing.port]]
name     = ["err_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.445]

# Combiner

[[timing.port]]
name     = ["csum_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name      = ["psum_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.485]

# Configuration ring

[[timing.port]]
name     = ["ring_in", "ring_shift", "ring_update", "ring_capture", "ring_rst_n"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ring_out"]
modes     = ["func"]
output_ns = [0.0, 4.0]

# Scan ports in functional mode

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Drivers and loads

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Throughput and latency, from the testbench

[[goal]]
figure = "bench_samples_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_max_sample_latency_cycles"
max    = 12

[[goal]]
figure = "bench_max_error_latency_cycles"
max    = 10

[[goal]]
figure = "bench_max_sum_latency_cycles"
max    = 8

# Compact outline: die 164.052 x 109.350 um, 84.7% of the 1.0 die
# (178.20 x 118.80 um), 1.5:1 as before

[[goal]]
figure = "die_area_um2"
min    = 17939.0
max    = 17939.2

# Power and area of the low-power revision, kept

[[goal]]
figure = "power_mw"
max    = 60.0

[[goal]]
figure = "cell_area_um2"
max    = 8600.0
