include = "signoff/wcob.limits.toml"
design = "designs/wcob.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
