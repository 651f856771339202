# Link partition floorplan: outline, pins, scan flops, taps and power grid

set level wcob_link
source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $results/synth.v
link_design wcob_link

# outline
# The partition is sized from its cell area, scan flops included, and shaped
# so that the top comes out at the strip's aspect ratio. With four partitions
# of core width w and height h in a row under the channel and the SRAM row,
# a top as wide as aspect times its height needs w = aspect / 4 * h + extra.
set cell_area [placed_cell_area]
set core_area [expr {$cell_area / $plan(utilization)}]
set aspect $plan(aspect)
set extra [expr {((2 * $aspect - 2) * $plan(top_margin) + (2 * $aspect - 8) * $plan(partition_margin) \
    + $aspect * ($plan(channel) + $plan(sram_height)) - 3 * $plan(partition_gap)) / 4.0}]
set height [expr {(-$extra + sqrt($extra * $extra + $aspect * $core_area)) / ($aspect / 2.0)}]
set height [snap $height [expr {2 * $grid(row)}]]
set width [snap [expr {$core_area / $height}] [expr {8 * $grid(site)}]]
set margin $plan(partition_margin)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f %%" \
    $cell_area $width $height $die_width $die_height [expr {100.0 * $cell_area / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
source flow/wcob_link/setup.tcl

# scan flops
swap_scan_flops

source flow/wcob_link/pins.tcl
source flow/wcob_link/pdn.tcl

check_supply_pins
save_stage 2_floorplan
