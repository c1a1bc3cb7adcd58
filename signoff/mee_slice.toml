include = "signoff/mee_slice.limits.toml"
design = "designs/mee_slice.json"

[files]
synth = "build/mee_slice/results/asap7/mee_slice/base/1_2_yosys.v"
odb = "build/mee_slice/final.odb"
gds = "build/mee_slice/final.gds"

# Key and tag data
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

# Tag array
[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

# Hold buffer
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# Expected tags
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Policy table, in the top RTL that the bench wraps around the slice
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["flow/mee_slice/mee_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mee_slice/mee_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched on the placed database, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own, since the top bypasses the reset synchronizers that feed it; the pin keeps the slice's test interface the same as the top's scan plan"

[[allow]]
what = "constant_output"
names = ["spare_out*"]
reason = "spare outputs are driven by tie cells in the base and are reconnected to spare logic by the metal-only respin"

# Port budgets, derived from the top's in flow/mee_slice/README.rst
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tag_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cph_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# North ports face top registers, half a cycle each way
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.446]
output_ns = [0.0, 0.446]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
