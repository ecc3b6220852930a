# Ascoli-RNNT limits, 1.25 GHz grade
kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macros at their stated power scaled to 1.25 GHz
[power]
macro_mw.fakeram7_256x256 = 4.55
macro_mw.fakeram7_64x256 = 2.28

# core clock, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# fabric clock, 400 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# encoder stream, west edge: the 1.1 GHz grade's delay, since the NPU's side does not shrink with the period
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# symbol stream, north edge: the 1.1 GHz grade's delay, since the route across the die does not shrink
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite slave, north edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# sustained workload: longest interval from an emitted symbol's decision to the next decision
[[goal]]
figure = "bench_symbol_cycles"
max = 1900

# sustained workload: longest interval for one blank frame
[[goal]]
figure = "bench_blank_cycles"
max = 560

# frozen outline: 331.9 x 207.4 um, the 1.1 GHz grade's
[[goal]]
figure = "die_area_um2"
min = 68830
max = 68840
