# Top macros: partitions along the north edge, SRAMs along the south edge
# The partitions sit under the rows of lane port buffers at the top of the
# core, u_link0 to the west, each under its own PHY. The SRAMs form two groups either side of the
# commit logic in the middle. The data and meta macro of each bank face one
# logic channel with their pin edges. West of the middle a group reads
#
#   data 0 (MY) | channel | meta 0 (R0) | data 1 (MY) | channel | meta 1 (R0)
#
# and the east group is its mirror image. Each meta macro stands in the
# upper half of the row.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc place_fixed {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# partitions
# Origins on the shared grid of sites and M5 tracks keep the partition pins
# on the top's own tracks.
set pitch [expr {9 * $grid(m5)}]
foreach link {0 1 2 3} {
    set x [snap [expr {$core_left + $link * ($partition_width + $gap)}] $pitch]
    place_fixed u_link$link $x [expr {$core_top - $plan(port_rows) - $partition_height}] R0
}

# SRAM groups
# Every wire between an SRAM group and the commit area crosses a vertical
# line over the SRAMs, where only M6 runs east to west. The inner data macro
# therefore has its pins towards the commit area, behind a channel and its
# own meta macro, so that its 520 nets never pass over an SRAM. Only the
# outer bank's wires and the far link's store bus still do.
set data_width 33.25
set meta_width 16.72
set meta_height 42.0
set logic_channel $plan(channel)
set commit_width 160.0
set group_width [expr {2 * ($data_width + $meta_width + $logic_channel)}]
set centre [expr {$die_width / 2.0}]
set meta_y [expr {$core_bottom + $meta_height}]

# A meta and a data macro back to back keep a gap of 0.216. Snapped to
# sites without it they came 0.02 apart, which the router flags as M1 to M4
# spacing between their blockages.
set back_gap 0.216

# west group, from its west end
set x [snap [expr {$centre - $commit_width / 2.0 - $group_width}] $grid(site)]
place_fixed bank\[0\].u_data.u_ram $x $core_bottom MY
set x [snap [expr {$x + $data_width + $logic_channel}] $grid(site)]
place_fixed bank\[0\].u_meta.u_ram $x $meta_y R0
set x [snap [expr {$x + $meta_width + $back_gap}] $grid(site)]
place_fixed bank\[1\].u_data.u_ram $x $core_bottom MY
set x [snap [expr {$x + $data_width + $logic_channel}] $grid(site)]
place_fixed bank\[1\].u_meta.u_ram $x $meta_y R0

# east group, from the commit area
set x [snap [expr {$centre + $commit_width / 2.0}] $grid(site)]
place_fixed bank\[2\].u_meta.u_ram $x $meta_y MY
set x [snap [expr {$x + $meta_width + $logic_channel}] $grid(site)]
place_fixed bank\[2\].u_data.u_ram $x $core_bottom R0
set x [snap [expr {$x + $data_width + $back_gap}] $grid(site)]
place_fixed bank\[3\].u_meta.u_ram $x $meta_y MY
set x [snap [expr {$x + $meta_width + $logic_channel}] $grid(site)]
place_fixed bank\[3\].u_data.u_ram $x $core_bottom R0
