include = "signoff/wcob.limits.toml"
design = "designs/wcob_eco1.json"

# The top has over 100,000 placed cells, so every tool gets three times its time
patience = 3

# Release 1.2: the GAP_LIMIT change made as an ECO on release 1.1's routed top.
# The reference is the patched RTL as synthesized.
[files]
synth = "build/wcob_eco1/synth.v"
def = "build/wcob_eco1/final.def"
gds = "build/wcob_eco1/final.gds"

# The start is release 1.1's routed top. The exceptions are the ten
# gap_last flops, new sinks of the core_clk tree, and the start cells that
# the ECO's sweep removes because the patch left them without loads (the
# list of build/wcob_eco1/eco.swept.txt, which flow/wcob_eco1/eco.tcl
# writes). Filler taken out for new cells goes back under its own names.
[frozen]
start = "build/wcob/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "new gap_last flops join the core_clk tree; the listed start cells are dead logic of the changed cones, swept after the patch"
except = [
    "u_config_regs.gap_last*",
    "_058734_", "_058773_", "_058809_", "_058855_", "_058892_", "_058932_", "_058970_", "_059004_",
    "_059042_", "_059079_", "_059112_", "_059146_", "_059179_", "_059374_", "_059400_", "_059437_",
    "_059743_", "_059745_", "_059747_", "_059749_", "_059751_", "_059753_", "_059755_", "_059757_",
    "_059759_", "_059761_", "_059763_", "rebuffer162974", "rebuffer162975", "_056850_", "_056886_",
    "_058733_", "_058772_", "_058808_", "_058854_", "_058891_", "_058931_", "_058969_", "_059003_",
    "_059041_", "_059078_", "_059111_", "_059145_", "_059178_", "_059373_", "_059399_", "_059436_",
    "rebuffer161772", "rebuffer168914", "_056849_", "_056885_", "_058731_", "_058770_", "_058806_",
    "_058807_", "_058852_", "_058853_", "_058889_", "_058890_", "_058929_", "_058930_", "_058967_",
    "_058968_", "_059001_", "_059002_", "_059039_", "_059040_", "_059076_", "_059077_", "_059109_",
    "_059110_", "_059143_", "_059144_", "_059176_", "_059177_", "_059371_", "_059372_", "_059397_",
    "_059398_", "_059434_", "_059435_", "_056794_", "_056825_", "_056848_", "_056856_", "_056865_",
    "_056871_", "_056880_", "_056884_", "_058851_", "_059000_", "_059038_", "_056770_", "_056793_",
    "_056824_", "_056847_", "_056855_", "_056859_", "_056864_", "_056870_", "_056877_", "_056879_",
    "_056792_", "_056823_", "_056846_", "_056791_", "_056811_", "_056814_", "_056818_", "_056822_",
    "_056845_", "_056810_", "_056815_", "_056844_"
]

# Targets of the ECO beside the locked limits. At most 5% of release 1.1's
# 71,223 signal nets may be rerouted. The target of no removed start cell
# cannot hold beside the sweep of dead gates, so cells_removed is recorded
# without a bound and the records give the count beside the target.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
max = 3561

[[goal]]
figure = "clock_skew_ns"
max = 0.060

[[goal]]
figure = "clock_latency_ns"
max = 0.595

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0412

[[goal]]
figure = "placed_cells"

[[goal]]
figure = "power_mw"

# The top's own logic and trees: all power but that of the SRAMs and partitions
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"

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

# Bumps in a checkerboard, each rail's about every 50 um, with a 16 um pad
# fed at three points on each M9 strap of its rail under the pad. The table
# is written by scripts/bump_sources.tcl from the top's floorplan.
[power.sources]
VDD = [
    ["M9", 6.96, 18.0],
    ["M9", 6.96, 24.0],
    ["M9", 6.96, 30.0],
    ["M9", 50.16, 18.0],
    ["M9", 50.16, 24.0],
    ["M9", 50.16, 30.0],
    ["M9", 93.36, 18.0],
    ["M9", 93.36, 24.0],
    ["M9", 93.36, 30.0],
    ["M9", 136.56, 18.0],
    ["M9", 136.56, 24.0],
    ["M9", 136.56, 30.0],
    ["M9", 179.76, 18.0],
    ["M9", 179.76, 24.0],
    ["M9", 179.76, 30.0],
    ["M9", 222.96, 18.0],
    ["M9", 222.96, 24.0],
    ["M9", 222.96, 30.0],
    ["M9", 266.16, 18.0],
    ["M9", 266.16, 24.0],
    ["M9", 266.16, 30.0],
    ["M9", 309.36, 18.0],
    ["M9", 309.36, 24.0],
    ["M9", 309.36, 30.0],
    ["M9", 352.56, 18.0],
    ["M9", 352.56, 24.0],
    ["M9", 352.56, 30.0],
    ["M9", 395.76, 18.0],
    ["M9", 395.76, 24.0],
    ["M9", 395.76, 30.0],
    ["M9", 438.96, 18.0],
    ["M9", 438.96, 24.0],
    ["M9", 438.96, 30.0],
    ["M9", 482.16, 18.0],
    ["M9", 482.16, 24.0],
    ["M9", 482.16, 30.0],
    ["M9", 525.36, 18.0],
    ["M9", 525.36, 24.0],
    ["M9", 525.36, 30.0],
    ["M9", 28.56, 63.5],
    ["M9", 28.56, 69.5],
    ["M9", 28.56, 75.5],
    ["M9", 71.76, 63.5],
    ["M9", 71.76, 69.5],
    ["M9", 71.76, 75.5],
    ["M9", 114.96, 63.5],
    ["M9", 114.96, 69.5],
    ["M9", 114.96, 75.5],
    ["M9", 158.16, 63.5],
    ["M9", 158.16, 69.5],
    ["M9", 158.16, 75.5],
    ["M9", 201.36, 63.5],
    ["M9", 201.36, 69.5],
    ["M9", 201.36, 75.5],
    ["M9", 244.56, 63.5],
    ["M9", 244.56, 69.5],
    ["M9", 244.56, 75.5],
    ["M9", 287.76, 63.5],
    ["M9", 287.76, 69.5],
    ["M9", 287.76, 75.5],
    ["M9", 330.96, 63.5],
    ["M9", 330.96, 69.5],
    ["M9", 330.96, 75.5],
    ["M9", 374.16, 63.5],
    ["M9", 374.16, 69.5],
    ["M9", 374.16, 75.5],
    ["M9", 417.36, 63.5],
    ["M9", 417.36, 69.5],
    ["M9", 417.36, 75.5],
    ["M9", 460.56, 63.5],
    ["M9", 460.56, 69.5],
    ["M9", 460.56, 75.5],
    ["M9", 503.76, 63.5],
    ["M9", 503.76, 69.5],
    ["M9", 503.76, 75.5],
    ["M9", 546.96, 63.5],
    ["M9", 546.96, 69.5],
    ["M9", 546.96, 75.5],
    ["M9", 6.96, 109.0],
    ["M9", 6.96, 115.0],
    ["M9", 6.96, 121.0],
    ["M9", 50.16, 109.0],
    ["M9", 50.16, 115.0],
    ["M9", 50.16, 121.0],
    ["M9", 93.36, 109.0],
    ["M9", 93.36, 115.0],
    ["M9", 93.36, 121.0],
    ["M9", 136.56, 109.0],
    ["M9", 136.56, 115.0],
    ["M9", 136.56, 121.0],
    ["M9", 179.76, 109.0],
    ["M9", 179.76, 115.0],
    ["M9", 179.76, 121.0],
    ["M9", 222.96, 109.0],
    ["M9", 222.96, 115.0],
    ["M9", 222.96, 121.0],
    ["M9", 266.16, 109.0],
    ["M9", 266.16, 115.0],
    ["M9", 266.16, 121.0],
    ["M9", 309.36, 109.0],
    ["M9", 309.36, 115.0],
    ["M9", 309.36, 121.0],
    ["M9", 352.56, 109.0],
    ["M9", 352.56, 115.0],
    ["M9", 352.56, 121.0],
    ["M9", 395.76, 109.0],
    ["M9", 395.76, 115.0],
    ["M9", 395.76, 121.0],
    ["M9", 438.96, 109.0],
    ["M9", 438.96, 115.0],
    ["M9", 438.96, 121.0],
    ["M9", 482.16, 109.0],
    ["M9", 482.16, 115.0],
    ["M9", 482.16, 121.0],
    ["M9", 525.36, 109.0],
    ["M9", 525.36, 115.0],
    ["M9", 525.36, 121.0],
]
VSS = [
    ["M9", 25.76, 18.0],
    ["M9", 25.76, 24.0],
    ["M9", 25.76, 30.0],
    ["M9", 68.96, 18.0],
    ["M9", 68.96, 24.0],
    ["M9", 68.96, 30.0],
    ["M9", 112.16, 18.0],
    ["M9", 112.16, 24.0],
    ["M9", 112.16, 30.0],
    ["M9", 155.36, 18.0],
    ["M9", 155.36, 24.0],
    ["M9", 155.36, 30.0],
    ["M9", 198.56, 18.0],
    ["M9", 198.56, 24.0],
    ["M9", 198.56, 30.0],
    ["M9", 241.76, 18.0],
    ["M9", 241.76, 24.0],
    ["M9", 241.76, 30.0],
    ["M9", 284.96, 18.0],
    ["M9", 284.96, 24.0],
    ["M9", 284.96, 30.0],
    ["M9", 328.16, 18.0],
    ["M9", 328.16, 24.0],
    ["M9", 328.16, 30.0],
    ["M9", 371.36, 18.0],
    ["M9", 371.36, 24.0],
    ["M9", 371.36, 30.0],
    ["M9", 414.56, 18.0],
    ["M9", 414.56, 24.0],
    ["M9", 414.56, 30.0],
    ["M9", 457.76, 18.0],
    ["M9", 457.76, 24.0],
    ["M9", 457.76, 30.0],
    ["M9", 500.96, 18.0],
    ["M9", 500.96, 24.0],
    ["M9", 500.96, 30.0],
    ["M9", 544.16, 18.0],
    ["M9", 544.16, 24.0],
    ["M9", 544.16, 30.0],
    ["M9", 4.16, 63.5],
    ["M9", 4.16, 69.5],
    ["M9", 4.16, 75.5],
    ["M9", 47.36, 63.5],
    ["M9", 47.36, 69.5],
    ["M9", 47.36, 75.5],
    ["M9", 90.56, 63.5],
    ["M9", 90.56, 69.5],
    ["M9", 90.56, 75.5],
    ["M9", 133.76, 63.5],
    ["M9", 133.76, 69.5],
    ["M9", 133.76, 75.5],
    ["M9", 176.96, 63.5],
    ["M9", 176.96, 69.5],
    ["M9", 176.96, 75.5],
    ["M9", 220.16, 63.5],
    ["M9", 220.16, 69.5],
    ["M9", 220.16, 75.5],
    ["M9", 263.36, 63.5],
    ["M9", 263.36, 69.5],
    ["M9", 263.36, 75.5],
    ["M9", 306.56, 63.5],
    ["M9", 306.56, 69.5],
    ["M9", 306.56, 75.5],
    ["M9", 349.76, 63.5],
    ["M9", 349.76, 69.5],
    ["M9", 349.76, 75.5],
    ["M9", 392.96, 63.5],
    ["M9", 392.96, 69.5],
    ["M9", 392.96, 75.5],
    ["M9", 436.16, 63.5],
    ["M9", 436.16, 69.5],
    ["M9", 436.16, 75.5],
    ["M9", 479.36, 63.5],
    ["M9", 479.36, 69.5],
    ["M9", 479.36, 75.5],
    ["M9", 522.56, 63.5],
    ["M9", 522.56, 69.5],
    ["M9", 522.56, 75.5],
    ["M9", 25.76, 109.0],
    ["M9", 25.76, 115.0],
    ["M9", 25.76, 121.0],
    ["M9", 68.96, 109.0],
    ["M9", 68.96, 115.0],
    ["M9", 68.96, 121.0],
    ["M9", 112.16, 109.0],
    ["M9", 112.16, 115.0],
    ["M9", 112.16, 121.0],
    ["M9", 155.36, 109.0],
    ["M9", 155.36, 115.0],
    ["M9", 155.36, 121.0],
    ["M9", 198.56, 109.0],
    ["M9", 198.56, 115.0],
    ["M9", 198.56, 121.0],
    ["M9", 241.76, 109.0],
    ["M9", 241.76, 115.0],
    ["M9", 241.76, 121.0],
    ["M9", 284.96, 109.0],
    ["M9", 284.96, 115.0],
    ["M9", 284.96, 121.0],
    ["M9", 328.16, 109.0],
    ["M9", 328.16, 115.0],
    ["M9", 328.16, 121.0],
    ["M9", 371.36, 109.0],
    ["M9", 371.36, 115.0],
    ["M9", 371.36, 121.0],
    ["M9", 414.56, 109.0],
    ["M9", 414.56, 115.0],
    ["M9", 414.56, 121.0],
    ["M9", 457.76, 109.0],
    ["M9", 457.76, 115.0],
    ["M9", 457.76, 121.0],
    ["M9", 500.96, 109.0],
    ["M9", 500.96, 115.0],
    ["M9", 500.96, 121.0],
    ["M9", 544.16, 109.0],
    ["M9", 544.16, 115.0],
    ["M9", 544.16, 121.0],
]
