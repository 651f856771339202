# Cuphea-WCOB top level, with four hardened link partitions and eight SRAMs
kind = "block"
kit = "asap7"
# Ceiling at twice the planned 46,300 cells of the corrected specification
cells = 92500

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 12.0
fakeram_256x64 = 5.0

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*rx_clk*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.048]

# Lane data is launched by the PHY on the recovered clock, so it is timed from the clock at the pin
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

[[timing.port]]
name = "home*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*_ready"
modes = ["func"]
input_ns = [0.0, 0.38]

# Stores committed per 1,000 core cycles in the workload run, all home ports ready
[[goal]]
figure = "bench_stores_per_kcycle"
min = 1150

# Strip outline: four partition outlines, channels of 12 um at most and the SRAM row (556.4 x 140.1 um)
[[goal]]
figure = "die_area_um2"
min = 75600
max = 80300
