# Timing of the top read flat with its four partitions, at one corner

source scripts/report_common.tcl

array set limit {setup_slack 0 hold_slack 0 paths 5}
set limits_origin [read_limits]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set checks [dict get {slow {setup hold} fast {hold}} $corner]

set file [open_report build/reports/flat_timing_$corner.rpt]
read_timing_libraries $corner
set flat [load_flat $corner]

# partition crossings
# A flat read loads only the top's constraints, so the partition's own bounds
# on its lane-to-core crossings are set again for each copy. Without them the
# Gray pointers and synchronized status would be timed as synchronous paths
# between unrelated clocks.
set partition_sdc [read [set channel [open constraints/wcob_link.func.sdc]]][close $channel]
foreach {direction pattern} {
    into_core {set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_clocks rx_clk\$lane\] -to \[get_clocks core_clk\]}
    into_lane {set_max_delay ([0-9.]+) -ignore_clock_latency -from \[get_clocks core_clk\] -to \[get_clocks rx_clk\$lane\]}
} {
    if {![regexp $pattern $partition_sdc -> bound($direction)]} {
        error "constraints/wcob_link.func.sdc has no crossing bound of the form: $pattern"
    }
}
foreach partition {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set lane_clock [get_clocks l${partition}_rx_clk$lane]
        set core_clock [get_clocks core_clk]
        set_max_delay $bound(into_core) -ignore_clock_latency -from $lane_clock -to $core_clock
        set_false_path -hold -from $lane_clock -to $core_clock
        set_max_delay $bound(into_lane) -ignore_clock_latency -from $core_clock -to $lane_clock
        set_false_path -hold -from $core_clock -to $lane_clock
    }
}

# The register that each clock's port budgets count from, and its late
# arrival at this corner. Clocks that reach no register of the top's own count
# from their edge.
proc port_references {} {
    set named {}
    set edge {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set budget [top_registers_only { at_mean_arrival $clock }]
        set at [lsearch -exact $budget -reference_pin]
        if {$at < 0} {
            lappend edge $clock
            continue
        }
        set pin [lindex $budget $at+1]
        lappend named [format "%s from %s (%.1f ps)" $clock [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    lappend named "[llength $edge] other clocks from their edge"
    return [join $named "; "]
}

# The leaf pins other than a driver on the net that it drives, through the
# partition pins
proc driven_pins {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[get_full_name $other] ne [get_full_name $pin]} { lappend pins $other }
    }
    $iterator finish
    return $pins
}

# parasitics
# The timer counts every output pin without parasitics, also those that drive
# nothing: no net, or a net with no other pin and so no wire. Those have
# nothing to annotate. On the top of commit d9dc54a they are the 2,027 carry
# outputs (CON) of full adders that synthesis left unused. A driver of a net
# with loads but without parasitics, or with them only in part, fails. The
# nets on both sides of a partition pin are read as one, from the top's
# parasitics and the partition's.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed [dict create unannotated {} partial {}]
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {Found ([0-9]+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section [dict get {unannotated unannotated {partially unannotated} partial} $kind]
        set found($section) $count
    } elseif {[string trim $line] ne "" && $section ne ""} {
        dict lappend listed $section [string trim $line]
    }
}
if {![info exists found(unannotated)] || ![info exists found(partial)]} {
    error "report_parasitic_annotation printed no count of unannotated drivers"
}
foreach section {unannotated partial} {
    if {[llength [dict get $listed $section]] != $found($section)} {
        error "report_parasitic_annotation counted $found($section) $section drivers and listed [llength [dict get $listed $section]]"
    }
}
set unannotated $found(unannotated)
set partial $found(partial)
# drivers of nothing, by level and by cell pin
set netless_levels [dict create]
set netless_pins [dict create]
set netted {}
foreach name [dict get $listed unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [driven_pins $pin]]} {
        lappend netted $name
        continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $::flat_partitions} { set level top }
    dict incr netless_levels $level
    dict incr netless_pins "[get_property [get_property $pin instance] ref_name]/[get_property $pin lib_pin_name]"
}

say "Flat timing of wcob with u_link0 to u_link3 resolved, $corner corner ([corner_tag $corner])"
say "top layout:        [dict get $flat top layout] ([dict get $flat top stage])"
say "top netlist:       [dict get $flat top netlist]"
say "top parasitics:    [dict get $flat top origin]"
say "partition layout:  [dict get $flat link layout] ([dict get $flat link stage])"
say "partition netlist: [dict get $flat link netlist]"
say "partition parasitics, read under u_link0 to u_link3: [dict get $flat link origin]"
say "constraints:       constraints/wcob.func.sdc, and for each copy the partition's crossing"
say "                   bounds ($bound(into_core) and $bound(into_lane) ps, no hold check)"
say "clocks:            [dict get $flat clocks]"
say "port budgets:      [port_references]"
say "limits:            $limits_origin: setup slack at least $limit(setup_slack) ps, hold slack at least $limit(hold_slack) ps"
say ""
say "drivers without parasitics: $unannotated, partly without: $partial"
set netless [expr {$unannotated - [llength $netted]}]
if {$netless} {
    say "  of them $netless drive no other pin, so have no wire to annotate:"
    say "  [join [lmap level [lsort [dict keys $netless_levels]] { string cat $level " " [dict get $netless_levels $level] }] {, }]"
    say "  [join [lmap pin [lsort [dict keys $netless_pins]] { string cat $pin " " [dict get $netless_pins $pin] }] {, }]"
}
say [judge [llength $netted] 0 "drivers of a load without parasitics: [llength $netted]"]
foreach name [lrange $netted 0 9] { say "     $name" }
say [judge $partial 0 "drivers with parasitics in part: $partial"]
foreach name [lrange [dict get $listed partial] 0 9] { say "     $name" }
say ""
say "The lane resets are bounded at the partition pins by the top and from"
say "those pins by the partition. A flat read has no timing node there, so the"
say "resets are left to the checks of each level."
say ""
say "Port budgets count from the register at the mean clock arrival of the"
say "top's own registers, as at the top's sign-off, where the partitions are"
say "macros. Arrivals are late ones, with the derates of the constraints."
say ""

proc slack_table {check} {
    global limit
    set delay [dict get {setup max hold min} $check]
    set worst [dict create]
    set worst_path [dict create]
    set failed {}
    set total [dict create]
    set failing [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
            dict set worst_path $name "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
        dict incr failing $name 0
        if {![dict exists $total $name]} { dict set total $name 0.0 }
        if {$slack < $limit(${check}_slack)} {
            dict set total $name [expr {[dict get $total $name] + $slack - $limit(${check}_slack)}]
            dict incr failing $name
        }
    }
    say "$check, by capturing clock"
    say [format "%-12s %10s %12s %10s  %s" clock wns_ps tns_ps failing result]
    if {![dict size $worst]} {
        say [judge 1 0 "no $check paths found"]
        return
    }
    foreach name [lsort [dict keys $worst]] {
        set wns [dict get $worst $name]
        set result [judge [expr {$limit(${check}_slack) - $wns}] 0 ""]
        say [format "%-12s %10.1f %12.1f %10d  %s" $name $wns [dict get $total $name] [dict get $failing $name] [string trim $result]]
        if {[string match FAIL* $result]} { lappend failed "worst $name path: [dict get $worst_path $name]" }
    }
    foreach line $failed { say $line }
    set first [lindex [lsort -real -stride 2 -index 1 $worst] 0]
    say [format "worst %s path: %s, %.1f ps, %s" $check $first [dict get $worst $first] [dict get $worst_path $first]]
    say ""
}

proc boundary_paths {check} {
    global limit
    set delay [dict get {setup max hold min} $check]
    say "$check, worst paths across the partition pins (store, config and status)"
    say [format "%-8s %-4s %9s  %s" partition side slack_ps "startpoint -> endpoint"]
    set worst [dict create]
    foreach partition {0 1 2 3} {
        set pins [get_pins "u_link$partition/store_* u_link$partition/config_* u_link$partition/status_*"]
        foreach side {output input} label {out in} {
            set through {}
            foreach pin $pins {
                if {[get_property $pin direction] eq $side} { lappend through $pin }
            }
            set rows {}
            foreach end [find_timing_paths -through $through -path_delay $delay -group_path_count $limit(paths) \
                    -endpoint_path_count 1 -sort_by_slack] {
                lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
            if {![llength $rows]} {
                say [judge 1 0 [format "%-8s %-4s no timed path" u_link$partition $label]]
                continue
            }
            foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$limit(paths) - 1}]] {
                say [format "%-8s %-4s %9.1f  %s -> %s" u_link$partition $label {*}$row]
                if {![dict exists $worst $label] || [lindex $row 0] < [lindex [dict get $worst $label] 0]} {
                    dict set worst $label [list [lindex $row 0] u_link$partition]
                }
            }
        }
    }
    foreach label {out in} {
        if {[dict exists $worst $label]} {
            say [format "worst %s across the partition pins, %s: %.1f ps at %s" $check $label {*}[dict get $worst $label]]
        }
    }
    say ""
}

foreach check $checks {
    slack_table $check
    boundary_paths $check
}
close_report
