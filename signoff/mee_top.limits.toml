kind = "block"
kit = "asap7"
# planned top size 12,000 cells of its own; ceiling at twice the estimate
cells = 24000

# static drop of 3% per rail, shared as 2% slice and 1% top
[limits]
ir_drop_pct = 1.0

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_256x32 = 2.0

# top routes on M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock 1.12 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.892
uncertainty_ns = [0.008, 0.027]

# fabric clock 400 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# scheduler and read return 360 ps
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "tag_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# cipher partition 400 ps
[[timing.port]]
name = "cph_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# fabric return 490 ps
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite 1.25 ns
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# a line whose tag is on hand leaves the top within six cycles of arriving from the cipher partition
[[goal]]
figure = "bench_max_return_latency_cycles"
max = 6
