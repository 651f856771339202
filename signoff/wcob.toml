include = "signoff/wcob.limits.toml"
design = "designs/wcob.json"

# The top has over 100,000 placed cells and an overfull route, so every tool gets three times its time
patience = 3

[files]
synth = "build/wcob/synth.v"
def = "build/wcob/final.def"
gds = "build/wcob/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcob.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcob.shift.sdc"]

# Credit and configuration-response outputs share the home ports' budget
[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "config_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]

# Scan ports carry no data in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Shift mode: the tester's side of every port at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 2.0]
output_ns = [0.0, 2.0]

# Every port is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "wcob_link"
lef = "build/wcob_link/views/wcob_link.lef"
gds = "build/wcob_link/final.gds"
lib = { slow = "build/wcob_link/views/wcob_link_slow.lib", typical = "build/wcob_link/views/wcob_link_typical.lib", fast = "build/wcob_link/views/wcob_link_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "asynchronous core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["l*_rx_rst*_n"]
to = ["u_link*.rx_rst*_n"]
reason = "lane reset pins run straight into the partitions, whose lane reset synchronizers take them; that scheme is checked at the partition's own level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Bumps in a checkerboard over the M9 strap pairs, 21.6 um apart in x and
# 45.5 um in y, so each rail has a bump about every 50 um. A 16 um pad
# feeds its own strap at three points under the pad.
[power.sources]
VDD = [
    ["M9", 8.76, 18.0], ["M9", 8.76, 24.0], ["M9", 8.76, 30.0],
    ["M9", 8.76, 109.0], ["M9", 8.76, 115.0], ["M9", 8.76, 121.0],
    ["M9", 30.36, 63.5], ["M9", 30.36, 69.5], ["M9", 30.36, 75.5],
    ["M9", 51.96, 18.0], ["M9", 51.96, 24.0], ["M9", 51.96, 30.0],
    ["M9", 51.96, 109.0], ["M9", 51.96, 115.0], ["M9", 51.96, 121.0],
    ["M9", 73.56, 63.5], ["M9", 73.56, 69.5], ["M9", 73.56, 75.5],
    ["M9", 95.16, 18.0], ["M9", 95.16, 24.0], ["M9", 95.16, 30.0],
    ["M9", 95.16, 109.0], ["M9", 95.16, 115.0], ["M9", 95.16, 121.0],
    ["M9", 116.76, 63.5], ["M9", 116.76, 69.5], ["M9", 116.76, 75.5],
    ["M9", 138.36, 18.0], ["M9", 138.36, 24.0], ["M9", 138.36, 30.0],
    ["M9", 138.36, 109.0], ["M9", 138.36, 115.0], ["M9", 138.36, 121.0],
    ["M9", 159.96, 63.5], ["M9", 159.96, 69.5], ["M9", 159.96, 75.5],
    ["M9", 181.56, 18.0], ["M9", 181.56, 24.0], ["M9", 181.56, 30.0],
    ["M9", 181.56, 109.0], ["M9", 181.56, 115.0], ["M9", 181.56, 121.0],
    ["M9", 203.16, 63.5], ["M9", 203.16, 69.5], ["M9", 203.16, 75.5],
    ["M9", 224.76, 18.0], ["M9", 224.76, 24.0], ["M9", 224.76, 30.0],
    ["M9", 224.76, 109.0], ["M9", 224.76, 115.0], ["M9", 224.76, 121.0],
    ["M9", 246.36, 63.5], ["M9", 246.36, 69.5], ["M9", 246.36, 75.5],
    ["M9", 267.96, 18.0], ["M9", 267.96, 24.0], ["M9", 267.96, 30.0],
    ["M9", 267.96, 109.0], ["M9", 267.96, 115.0], ["M9", 267.96, 121.0],
    ["M9", 289.56, 63.5], ["M9", 289.56, 69.5], ["M9", 289.56, 75.5],
    ["M9", 311.16, 18.0], ["M9", 311.16, 24.0], ["M9", 311.16, 30.0],
    ["M9", 311.16, 109.0], ["M9", 311.16, 115.0], ["M9", 311.16, 121.0],
    ["M9", 332.76, 63.5], ["M9", 332.76, 69.5], ["M9", 332.76, 75.5],
    ["M9", 354.36, 18.0], ["M9", 354.36, 24.0], ["M9", 354.36, 30.0],
    ["M9", 354.36, 109.0], ["M9", 354.36, 115.0], ["M9", 354.36, 121.0],
    ["M9", 375.96, 63.5], ["M9", 375.96, 69.5], ["M9", 375.96, 75.5],
    ["M9", 397.56, 18.0], ["M9", 397.56, 24.0], ["M9", 397.56, 30.0],
    ["M9", 397.56, 109.0], ["M9", 397.56, 115.0], ["M9", 397.56, 121.0],
    ["M9", 419.16, 63.5], ["M9", 419.16, 69.5], ["M9", 419.16, 75.5],
    ["M9", 440.76, 18.0], ["M9", 440.76, 24.0], ["M9", 440.76, 30.0],
    ["M9", 440.76, 109.0], ["M9", 440.76, 115.0], ["M9", 440.76, 121.0],
    ["M9", 462.36, 63.5], ["M9", 462.36, 69.5], ["M9", 462.36, 75.5],
    ["M9", 483.96, 18.0], ["M9", 483.96, 24.0], ["M9", 483.96, 30.0],
    ["M9", 483.96, 109.0], ["M9", 483.96, 115.0], ["M9", 483.96, 121.0],
    ["M9", 505.56, 63.5], ["M9", 505.56, 69.5], ["M9", 505.56, 75.5],
    ["M9", 527.16, 18.0], ["M9", 527.16, 24.0], ["M9", 527.16, 30.0],
    ["M9", 527.16, 109.0], ["M9", 527.16, 115.0], ["M9", 527.16, 121.0],
    ["M9", 548.76, 63.5], ["M9", 548.76, 69.5], ["M9", 548.76, 75.5],
]
VSS = [
    ["M9", 6.16, 63.5], ["M9", 6.16, 69.5], ["M9", 6.16, 75.5],
    ["M9", 27.76, 18.0], ["M9", 27.76, 24.0], ["M9", 27.76, 30.0],
    ["M9", 27.76, 109.0], ["M9", 27.76, 115.0], ["M9", 27.76, 121.0],
    ["M9", 49.36, 63.5], ["M9", 49.36, 69.5], ["M9", 49.36, 75.5],
    ["M9", 70.96, 18.0], ["M9", 70.96, 24.0], ["M9", 70.96, 30.0],
    ["M9", 70.96, 109.0], ["M9", 70.96, 115.0], ["M9", 70.96, 121.0],
    ["M9", 92.56, 63.5], ["M9", 92.56, 69.5], ["M9", 92.56, 75.5],
    ["M9", 114.16, 18.0], ["M9", 114.16, 24.0], ["M9", 114.16, 30.0],
    ["M9", 114.16, 109.0], ["M9", 114.16, 115.0], ["M9", 114.16, 121.0],
    ["M9", 135.76, 63.5], ["M9", 135.76, 69.5], ["M9", 135.76, 75.5],
    ["M9", 157.36, 18.0], ["M9", 157.36, 24.0], ["M9", 157.36, 30.0],
    ["M9", 157.36, 109.0], ["M9", 157.36, 115.0], ["M9", 157.36, 121.0],
    ["M9", 178.96, 63.5], ["M9", 178.96, 69.5], ["M9", 178.96, 75.5],
    ["M9", 200.56, 18.0], ["M9", 200.56, 24.0], ["M9", 200.56, 30.0],
    ["M9", 200.56, 109.0], ["M9", 200.56, 115.0], ["M9", 200.56, 121.0],
    ["M9", 222.16, 63.5], ["M9", 222.16, 69.5], ["M9", 222.16, 75.5],
    ["M9", 243.76, 18.0], ["M9", 243.76, 24.0], ["M9", 243.76, 30.0],
    ["M9", 243.76, 109.0], ["M9", 243.76, 115.0], ["M9", 243.76, 121.0],
    ["M9", 265.36, 63.5], ["M9", 265.36, 69.5], ["M9", 265.36, 75.5],
    ["M9", 286.96, 18.0], ["M9", 286.96, 24.0], ["M9", 286.96, 30.0],
    ["M9", 286.96, 109.0], ["M9", 286.96, 115.0], ["M9", 286.96, 121.0],
    ["M9", 308.56, 63.5], ["M9", 308.56, 69.5], ["M9", 308.56, 75.5],
    ["M9", 330.16, 18.0], ["M9", 330.16, 24.0], ["M9", 330.16, 30.0],
    ["M9", 330.16, 109.0], ["M9", 330.16, 115.0], ["M9", 330.16, 121.0],
    ["M9", 351.76, 63.5], ["M9", 351.76, 69.5], ["M9", 351.76, 75.5],
    ["M9", 373.36, 18.0], ["M9", 373.36, 24.0], ["M9", 373.36, 30.0],
    ["M9", 373.36, 109.0], ["M9", 373.36, 115.0], ["M9", 373.36, 121.0],
    ["M9", 394.96, 63.5], ["M9", 394.96, 69.5], ["M9", 394.96, 75.5],
    ["M9", 416.56, 18.0], ["M9", 416.56, 24.0], ["M9", 416.56, 30.0],
    ["M9", 416.56, 109.0], ["M9", 416.56, 115.0], ["M9", 416.56, 121.0],
    ["M9", 438.16, 63.5], ["M9", 438.16, 69.5], ["M9", 438.16, 75.5],
    ["M9", 459.76, 18.0], ["M9", 459.76, 24.0], ["M9", 459.76, 30.0],
    ["M9", 459.76, 109.0], ["M9", 459.76, 115.0], ["M9", 459.76, 121.0],
    ["M9", 481.36, 63.5], ["M9", 481.36, 69.5], ["M9", 481.36, 75.5],
    ["M9", 502.96, 18.0], ["M9", 502.96, 24.0], ["M9", 502.96, 30.0],
    ["M9", 502.96, 109.0], ["M9", 502.96, 115.0], ["M9", 502.96, 121.0],
    ["M9", 524.56, 63.5], ["M9", 524.56, 69.5], ["M9", 524.56, 75.5],
    ["M9", 546.16, 18.0], ["M9", 546.16, 24.0], ["M9", 546.16, 30.0],
    ["M9", 546.16, 109.0], ["M9", 546.16, 115.0], ["M9", 546.16, 121.0],
]
