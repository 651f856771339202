# Top floorplan: strip outline, partitions and SRAMs, pins, scan flops, taps and power grid

set level wcob
source flow/common.tcl
source flow/scan.tcl

read_libraries
read_macro_views
read_verilog $results/synth.v
link_design wcob

# outline
# The strip is as tall as a partition, the channel below it and the SRAM
# row, and aspect times as wide. What is left over the four partitions
# parts them, and must stay within a channel's width. Four rows above the
# partitions hold the lane ports' buffers and add to the height only.
set db [ord::get_db]
set partition [$db findMaster wcob_link]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set margin $plan(top_margin)
set core_height [snap_down [expr {$partition_height + $plan(channel) + $plan(sram_height)}] $grid(row)]
set die_width [snap [expr {$plan(aspect) * ($core_height + 2 * $margin)}] [expr {8 * $grid(site)}]]
set core_height [expr {$core_height + $plan(port_rows)}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
set gap [expr {($core_width - 4 * $partition_width) / 3.0}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, %.2f um apart" \
    $die_width $die_height $partition_width $partition_height $gap]
if {$gap > $plan(channel) || $gap < 0} {
    error "partitions would stand [format %.2f $gap] um apart, outside 0 to $plan(channel) um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source flow/wcob/setup.tcl

source flow/wcob/macros.tcl

# scan flops
swap_scan_flops

source flow/wcob/regions.tcl

source flow/wcob/pins.tcl
source flow/wcob/pdn.tcl

check_supply_pins
save_stage 2_floorplan
