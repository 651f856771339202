include = "signoff/wcob_link.limits.toml"
design = "designs/wcob_link.json"

[files]
synth = "build/wcob_link/synth.v"
def = "build/wcob_link/final.def"
gds = "build/wcob_link/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wcob_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcob_link.shift.sdc"]

# Lane data is launched by the PHY on the recovered clock
[[timing.port]]
name = "*rx_data*"
modes = ["func"]
input_ns = [0.72, 0.72]
against = "pin"

[[timing.port]]
name = "*rx_valid*"
modes = ["func"]
input_ns = [0.72, 0.72]
against = "pin"

# The reset pin comes from a register of the top beside the south edge
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.45]

# Store, configuration and status ports face the skid registers of the top beside the south edge
[[timing.port]]
name = "store_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.45]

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

# The partition at its own ports, which the top-level bench cannot see
[[extra_bench]]
top = "wcob_link_tb"
files = ["tb/wcob_bench_pkg.sv", "tb/wcob_lane_driver.sv", "tb/wcob_link_tb.sv"]
plusargs = ["+test=reset"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Lane and core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_lane*.read_gray", "u_lane*.overflow_toggle"]
reason = "Gray write and read pointers and the overflow toggle, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rx_rst*_n"]
to = ["u_lane*.u_reset_sync.stage*"]
reason = "asynchronous lane reset pins, asserted asynchronously and released through the lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_lane*.u_reset_sync.delay*"]
reason = "the synchronized lane reset, which the core reads only through its status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].word"]
to = ["u_lane*.head_data", "u_lane*.head_marker"]
reason = "elastic buffer words, loaded into the head register only once the synchronized write pointer shows them"
