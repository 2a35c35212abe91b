# Nzara-DIL sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # Metal1 to Metal5 for signals
top_supply_layer = "TopMetal1" # TopMetal2 is left to the chip

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "half_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "quarter_clk"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.05, 0.25]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Divided-clock phase outputs, core clock
[[timing.port]]
name = "*_phase"
modes = ["func"]
output_ns = [0.0, 4.0]

# Samples, core clock, west
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# Encoder, quarter clock, south
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 12.8]

# AXI4-Lite, half clock, north
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Swath stream, core clock, east
[[timing.port]]
name = "swath_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains, scan clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput on the sustained workload: one sample per spot per quarter
# cycle, at any SPOTS from 8 to 16
[[goal]]
figure = "bench_samples_per_spot_per_quarter"
min = 1.0

[[goal]]
figure = "bench_samples_per_quarter"
min = 8

# Outline: 3:2 at 62% utilization, for about 105,000 cells and twelve macros
[[goal]]
figure = "die_area_um2"
max = 6350000
