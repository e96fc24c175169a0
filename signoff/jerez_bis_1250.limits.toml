# Jerez-BIS 1.25 GHz grade, limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis, scaled from 1.1 to 1.25 GHz
[power]
macro_mw.fakeregfile_128x64 = 1.7
macro_mw.fakeregfile_64x64 = 1.7
macro_mw.fakeram7_64x256 = 4.55

# Core and APB clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Input stream, sub-band outputs and APB
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
against = "mean"

[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

# Throughput with four lanes
[[goal]]
figure = "bench_max_block_cycles"
max = 128

# Outline of the 1.1 GHz part, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
min = 21500
max = 22100
