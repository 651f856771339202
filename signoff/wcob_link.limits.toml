# Link partition of Cuphea-WCOB, placed four times in the top
kind = "block"
kit = "asap7"
# Ceiling at twice the planned 13,400 cells of the corrected specification
cells = 27000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline from 58% utilization of the synthesized cell area with scan flops (130.90 x 38.88 um)
[[goal]]
figure = "die_area_um2"
min = 4940
max = 5240
