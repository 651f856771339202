# Top macros: partitions along the north edge, SRAMs along the south edge
# The partitions sit flush with the top of the core, u_link0 to the west,
# each under its own PHY. The SRAMs form two groups either side of the
# commit logic in the middle. In each group the data macro of one bank and
# the meta macro of the same bank face one logic channel with their pin
# edges, and the other bank mirrors that on a second channel:
#
#   data a (MY) | channel | meta a (R0) over meta b (MY) | channel | data b (R0)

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
    place_fixed u_link$link $x [expr {$core_top - $partition_height}] R0
}

# SRAM groups
set data_width 33.25
set meta_width 16.72
set meta_height 42.0
set logic_channel $plan(channel)
set commit_width 160.0
set group_width [expr {2 * $data_width + $meta_width + 2 * $logic_channel}]
set centre [expr {$die_width / 2.0}]
set groups [list [expr {$centre - $commit_width / 2.0 - $group_width}] {0 1} \
                 [expr {$centre + $commit_width / 2.0}] {2 3}]
foreach {left banks} $groups {
    lassign $banks first second
    set x [snap $left $grid(site)]
    place_fixed bank\[$first\].u_data.u_ram $x $core_bottom MY
    set x [snap [expr {$x + $data_width + $logic_channel}] $grid(site)]
    place_fixed bank\[$first\].u_meta.u_ram $x [expr {$core_bottom + $meta_height}] R0
    place_fixed bank\[$second\].u_meta.u_ram $x $core_bottom MY
    set x [snap [expr {$x + $meta_width + $logic_channel}] $grid(site)]
    place_fixed bank\[$second\].u_data.u_ram $x $core_bottom R0
}
