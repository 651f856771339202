# Clock insertion delay and skew of the partition and through the hierarchy, at one corner

source scripts/report_common.tcl

array set limit {rx_insertion 350 rx_skew 80 core_insertion 595 core_skew 100 pin_spread 20}
set limits_origin [read_limits]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set file [open_report build/reports/clock_$corner.rpt]
read_timing_libraries $corner

# The rising-edge clock pins of registers and SRAMs that a clock, by name, reaches
# all_registers already returns the SRAM clock pins where the SRAM model has
# clock-to-output arcs, so a memory pin is added only if it is not there yet.
proc clock_sinks {clock} {
    set sinks [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    set names [lmap pin $sinks { get_full_name $pin }]
    foreach cell [get_cells -hierarchical -quiet -filter "is_memory == true"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock] && $clock in [lmap found [get_property $pin clocks] { get_name $found }]
                && [get_full_name $pin] ni $names} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# min, max and mean arrival of a set of pins, counted from a reference time
proc arrival_figures {pins reference} {
    set times [lmap pin $pins { expr {[get_property $pin arrival_max_rise] - $reference} }]
    if {![llength $times]} { return {} }
    set total [tcl::mathop::+ {*}$times]
    dict create count [llength $times] min [tcl::mathfunc::min {*}$times] max [tcl::mathfunc::max {*}$times] \
        mean [expr {$total / [llength $times]}]
}

proc figure_row {name figures} {
    if {![llength $figures]} { return [judge 1 0 "$name: no sink found"] }
    format "%-26s %6d %8.1f %8.1f %8.1f %8.1f" $name [dict get $figures count] [dict get $figures min] \
        [dict get $figures max] [dict get $figures mean] [expr {[dict get $figures max] - [dict get $figures min]}]
}

proc table_head {} {
    say [format "%-26s %6s %8s %8s %8s %8s" sinks count min_ps max_ps mean_ps skew_ps]
}

# The insertion delay of a clock counts from its port
proc port_arrival {clock} {
    get_property [lindex [get_property $clock sources] 0] arrival_max_rise
}

# tree buffers
# The partition pins of a flat read, by full name. The net inside a partition
# that a pin feeds has the pin's name and no driver of its own.
proc partition_pins {} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "is_hierarchical == true"]] {
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

# The instance, by name, whose output drives the net of a pin, followed out
# through the partition pins, or nothing where a port drives the net
proc net_driver {pin} {
    global boundary drivers instances
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[info exists drivers($name)]} { return $drivers($name) }
    set driver {}
    while {1} {
        set outputs [lmap output [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[get_property $output is_hierarchical]} continue
            set output
        }]
        if {[llength $outputs]} {
            set cell [get_property [lindex $outputs 0] instance]
            set driver [get_full_name $cell]
            dict set instances $driver $cell
            break
        }
        set outer [get_full_name $net]
        if {![dict exists $boundary $outer]} break
        set net [get_nets -of_objects [dict get $boundary $outer]]
    }
    set drivers($name) $driver
}

# The buffers of a clock tree, walked back from the sinks through every cell
# input that the clock reaches, except those of registers and SRAMs. Each
# has its input slew, its driver, the sinks reached through it and whether
# it drives a sink directly (a leaf).
proc tree_buffers {clock sinks} {
    global boundary drivers instances
    array unset drivers
    set instances {}
    set boundary [partition_pins]
    set buffers {}
    set upstream {}
    foreach sink $sinks {
        set level [list [net_driver $sink]]
        set seen {}
        set leaf 1
        while {[llength $level]} {
            set above {}
            foreach name $level {
                if {$name eq "" || [dict exists $seen $name]} continue
                dict set seen $name 1
                if {![dict exists $upstream $name]} {
                    set cell [dict get $instances $name]
                    set inputs {}
                    if {[get_property $cell is_clock_gate] || !([get_property $cell is_sequential] || [get_property $cell is_memory])} {
                        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                            if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend inputs $pin }
                        }
                    }
                    set sources [lsort -unique [lmap pin $inputs { net_driver $pin }]]
                    dict set upstream $name $sources
                    if {[get_property $cell is_buffer] && [llength $inputs] == 1} {
                        set source [lindex $sources 0]
                        set driver [expr {$source eq "" ? "a port" :
                            "$source ([get_property [dict get $instances $source] ref_name])"}]
                        dict set buffers $name [dict create cell [get_property $cell ref_name] \
                            slew [get_property $inputs slew_max_rise] driver $driver sinks 0 leaf 0]
                    }
                }
                if {[dict exists $buffers $name]} {
                    dict set buffers $name sinks [expr {[dict get $buffers $name sinks] + 1}]
                    if {$leaf} { dict set buffers $name leaf 1 }
                }
                lappend above {*}[dict get $upstream $name]
            }
            set level $above
            set leaf 0
        }
    }
    return $buffers
}

# The worst input slew among the leaf buffers of a tree and among all its buffers
proc slew_rows {tree buffers} {
    set leaves [dict filter $buffers script {name entry} { dict get $entry leaf }]
    if {![dict size $leaves]} { error "the $tree tree has no buffer that drives a sink directly" }
    set rows {}
    foreach {kind group} [list leaf $leaves "any level" $buffers] {
        set worst {}
        dict for {name entry} $group {
            if {$worst eq "" || [dict get $entry slew] > [dict get $group $worst slew]} { set worst $name }
        }
        set entry [dict get $group $worst]
        lappend rows [format "%-10s %-9s %6.1f ps  at %s (%s), fed by %s, %d sinks" $tree $kind [dict get $entry slew] \
            $worst [dict get $entry cell] [dict get $entry driver] [dict get $entry sinks]]
    }
    return $rows
}

say "Clock insertion delay and skew, $corner corner ([corner_tag $corner])"
say "limits: $limits_origin"
say ""
say "Arrivals are those of the rising edge at register and SRAM clock pins,"
say "counted from the clock's port, with the derates of the constraints taken"
say "off, so each figure is the tree's own at this corner."
say ""
say "Every judged figure names the extraction it rests on: the sign-off run's,"
say "or the layout tool's own where no sign-off run matches the layout. The same"
say "routed database reads differently on the two, so figures compare only on"
say "the same one."
say ""
say "Input slews are rising ones at the input of the clock tree buffers: the"
say "worst of the leaf buffers, which drive register or SRAM clock pins, and"
say "the worst of any level, with the sinks reached through each. They point"
say "to a weak branch and are not judged."
say ""

# partition
set views [load_level wcob_link $corner]
say "wcob_link"
say "layout:     [dict get $views layout] ([dict get $views stage])"
say "netlist:    [dict get $views netlist]"
say "parasitics: [dict get $views origin]"
set extraction [extraction_name $views]
unset_timing_derate
if {[dict get $views stage] eq "placed"} {
    say [judge 1 0 "wcob_link has no clock tree yet, so nothing is measured"]
} else {
    table_head
    set slews {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set sinks [clock_sinks $clock]
        set figures [arrival_figures $sinks [port_arrival [get_clocks $clock]]]
        if {![llength $figures]} {
            say [judge 1 0 "$clock reaches no sink"]
            continue
        }
        say [figure_row $clock $figures]
        if {[string match rx_clk* $clock]} {
            say [judge [dict get $figures max] $limit(rx_insertion) \
                [format "%s insertion %.1f ps, limit %s, %s" $clock [dict get $figures max] $limit(rx_insertion) $extraction]]
            say [judge [expr {[dict get $figures max] - [dict get $figures min]}] $limit(rx_skew) \
                [format "%s skew %.1f ps, limit %s, %s" $clock [expr {[dict get $figures max] - [dict get $figures min]}] $limit(rx_skew) $extraction]]
        }
        lappend slews {*}[slew_rows $clock [tree_buffers $clock $sinks]]
    }
    say ""
    say "input slew at the clock tree buffers, rise"
    foreach row $slews { say $row }
}
say ""

# hierarchy
# The top is read flat, with its netlist and each partition instance
# resolved to the partition's netlist and parasitics.
set flat [load_flat $corner]
say "wcob, core_clk through the hierarchy (flat read of both netlists)"
say "top layout:        [dict get $flat top layout] ([dict get $flat top stage])"
say "top parasitics:    [dict get $flat top origin]"
say "partition layout:  [dict get $flat link layout] ([dict get $flat link stage])"
say "partition parasitics, read under u_link0 to u_link3: [dict get $flat link origin]"
set extraction [extraction_name [dict get $flat top] [dict get $flat link]]
unset_timing_derate
if {"placed" in [list [dict get $flat top stage] [dict get $flat link stage]]} {
    say [judge 1 0 "a level has no clock tree yet, so nothing is measured"]
} else {
    set clock [get_clocks core_clk]
    set reference [port_arrival $clock]
    set sinks [clock_sinks core_clk]
    set top_sinks {}
    foreach pin $sinks {
        if {![string match u_link* [get_full_name $pin]]} { lappend top_sinks $pin }
    }
    table_head
    say [figure_row "top registers and SRAMs" [arrival_figures $top_sinks $reference]]
    set pin_arrivals {}
    foreach partition {0 1 2 3} {
        set inside {}
        foreach pin $sinks {
            if {[string match u_link$partition/* [get_full_name $pin]]} { lappend inside $pin }
        }
        say [figure_row "u_link$partition registers" [arrival_figures $inside $reference]]
        # The pin of a partition is no timing node in a flat read, so the first cell on its net inside stands for it
        set first [get_pins -quiet -of_objects [get_nets u_link$partition/core_clk] -filter "direction == input"]
        if {[llength $first] != 1} {
            say [judge 1 0 "u_link$partition/core_clk does not reach exactly one cell inside"]
            continue
        }
        lappend pin_arrivals [list u_link$partition [get_full_name $first] [expr {[get_property $first arrival_max_rise] - $reference}]]
    }
    set all [arrival_figures $sinks $reference]
    say [figure_row "all core_clk sinks" $all]
    if {![llength $all]} { set all [dict create min 0.0 max 0.0] }
    say [judge [dict get $all max] $limit(core_insertion) \
        [format "core_clk insertion %.1f ps, limit %s, %s" [dict get $all max] $limit(core_insertion) $extraction]]
    say [judge [expr {[dict get $all max] - [dict get $all min]}] $limit(core_skew) \
        [format "core_clk skew %.1f ps, limit %s, %s" [expr {[dict get $all max] - [dict get $all min]}] $limit(core_skew) $extraction]]
    say ""
    say "core_clk at the partition pins"
    foreach item $pin_arrivals {
        say [format "%-8s %8.1f ps  at %s" [lindex $item 0] [lindex $item 2] [lindex $item 1]]
    }
    if {[llength $pin_arrivals] == 4} {
        set times [lmap item $pin_arrivals { lindex $item 2 }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        # The plan asks for about 20 ps here, as a target for the trunk rather than a limit
        set note [expr {$spread > $limit(pin_spread) ? "over the plan's $limit(pin_spread) ps" : "within the plan's $limit(pin_spread) ps"}]
        say [format "spread of the four pins %.1f ps, %s" $spread $note]
    }
    say ""
    say "core_clk input slew at the clock tree buffers, rise"
    foreach row [slew_rows core_clk [tree_buffers core_clk $sinks]] { say $row }
}
say ""
close_report
