# Ascoli-RNNT limits
kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_64x256 = 2.0

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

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

# encoder stream, west edge
[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# symbol stream, north edge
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

# frozen outline: 331.9 x 207.4 um, 1.6:1, 54% of the core at the floorplan with the RTL frozen
[[goal]]
figure = "die_area_um2"
min = 68830
max = 68840
