kind = "block"
kit = "asap7"
# planned slice size 25,000 cells; ceiling at twice the estimate
cells = 50000

# static drop of 3% per rail, shared as 2% slice and 1% top
[limits]
ir_drop_pct = 2.0

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# slice routes on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock 1.12 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.892
uncertainty_ns = [0.008, 0.027]

# scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# a slice accepts a request every two cycles
[[goal]]
figure = "bench_request_interval_cycles"
max = 2.0

# with tags cached a slice verifies a line every two cycles
[[goal]]
figure = "bench_verify_interval_cycles"
max = 2.0
