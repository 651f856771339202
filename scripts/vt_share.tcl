# Threshold flavours of one level's cells, with the partition's utilization or the top's channels

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcob_link"}]
source scripts/report_common.tcl

array set limit {slvt_share 32.0 channel 12.0 open_area 30.0 utilization 58.0}
# Macro edges sit on the placement grid, so a channel may come out a few nm over its nominal width
set tolerance 0.01
set limits_origin [read_limits]

set file [open_report build/reports/vt_share_$level.rpt]
set layout [level_layout $level]
read_layout $level $layout
set block [ord::get_db_block]

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc box {inst} {
    set bbox [$inst getBBox]
    list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]
}

say "Threshold flavours of $level"
say "layout: $layout ([layout_stage $layout])"
say "limits: $limits_origin"
say ""

# flavours
# Fill and tap cells carry no logic, and the hardened partition and SRAMs
# are counted in their own level or not at all.
set counts [dict create L 0 R 0 SL 0]
set other {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {^FILLER} $name]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^(TAPCELL|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend other $name
    }
}
set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $other]}]
if {!$total} { error "$layout holds no standard cells" }
say [format "%-8s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    say [format "%-8s %8d %7.1f %%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
if {[llength $other]} {
    say [format "%-8s %8d %7.1f %%  (%s)" other [llength $other] [expr {100.0 * [llength $other] / $total}] [lsort -unique $other]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
say [judge $share $limit(slvt_share) [format "SLVT %.1f %% of %d cells, limit %g %%" $share $total $limit(slvt_share)]]
say ""

# utilization
# The floorplan check counts fill cells into its utilization, which makes a
# filled layout look full, so it is worked out here without them.
if {$level eq "wcob_link"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    say [format "utilization %.1f %% (%.1f of %.1f um2, fill left out), target %.0f %%" \
        $utilization $cell_area $core_area $limit(utilization)]
}

# channels
# Gaps between the partitions, the band above the SRAM row, and the gaps
# between neighbouring SRAMs. A gap wider than the open area is logic space
# (the commit area or the ends of the row), not a channel.
if {$level eq "wcob"} {
    set partitions {}
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "wcob_link"} { lappend partitions $inst } else { lappend srams $inst }
    }
    if {[llength $partitions] != 4 || [llength $srams] != 8} {
        say [judge 1 0 "[llength $partitions] partitions and [llength $srams] SRAMs found, not 4 and 8"]
    }
    say [format "%-44s %9s  %s" channel width_um result]
    set row [lsort -real -index 1 [lmap inst $partitions { list [plain_name $inst] {*}[box $inst] }]]
    for {set index 1} {$index < [llength $row]} {incr index} {
        lassign [lindex $row [expr {$index - 1}]] west_name - - west_right
        lassign [lindex $row $index] east_name east_left
        set gap [expr {$east_left - $west_right}]
        say [format "%-44s %9.3f  %s" "$west_name to $east_name" $gap [string trim [judge $gap [expr {$limit(channel) + $tolerance}] ""]]]
    }
    if {[llength $partitions] && [llength $srams]} {
        set partition_bottom [tcl::mathfunc::min {*}[lmap inst $partitions { lindex [box $inst] 1 }]]
        set sram_top [tcl::mathfunc::max {*}[lmap inst $srams { lindex [box $inst] 3 }]]
        set band [expr {$partition_bottom - $sram_top}]
        say [format "%-44s %9.3f  %s" "band, partitions to SRAM row" $band [string trim [judge $band [expr {$limit(channel) + $tolerance}] ""]]]
    }
    foreach inst $srams {
        lassign [box $inst] left bottom right top
        set nearest ""
        foreach other $srams {
            lassign [box $other] other_left other_bottom - other_top
            if {$other_top <= $bottom || $other_bottom >= $top || $other_left < $right} continue
            if {$nearest eq "" || $other_left < [lindex $nearest 1]} { set nearest [list [plain_name $other] $other_left] }
        }
        if {$nearest eq ""} continue
        set gap [expr {[lindex $nearest 1] - $right}]
        set pair "[plain_name $inst] to [lindex $nearest 0]"
        if {$gap >= $limit(open_area)} {
            say [format "%-44s %9.3f  open area, not a channel" $pair $gap]
        } else {
            say [format "%-44s %9.3f  %s" $pair $gap [string trim [judge $gap [expr {$limit(channel) + $tolerance}] ""]]]
        }
    }
}
say ""
close_report
