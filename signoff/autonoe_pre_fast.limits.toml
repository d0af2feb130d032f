# Autonoe-PRE limits: 1.25 GHz speed grade in release 1.0's outline

kind = "block"
kit = "asap7"

# planned size ceiling
cells = 100000

# the block's share of the 3% per rail: the DSP's grid drops 0.99% x 1.18 at 1.25 GHz
[limits]
ir_drop_pct = 1.83

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full load, scaled with the core clock from 1.0625 to 1.25 GHz
[power]
macro_mw.fakeram7_64x256 = 3.53
macro_mw.fakeram7_128x64 = 1.77

# core clock, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

# APB clock
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.5]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# burst request
[[timing.port]]
name = "eq_request"
modes = ["func"]
output_ns = [0.0, 0.424]

# equalizer streams and grant
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.376]

# sustained throughput
[[goal]]
figure = "bench_burst_cycles"
max = 1040

# outline frozen with the RTL: 207.765 x 138.510 um at 46% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 28778
