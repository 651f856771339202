# Clock insertion delay and skew of the partition and through the hierarchy, at one corner

source scripts/report_common.tcl

array set limit {rx_insertion 350 rx_skew 80 core_insertion 595 core_skew 100 pin_spread 20}
set limits_origin [read_limits]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

set file [open_report build/reports/clock_$corner.rpt]
read_timing_libraries $corner

# The rising-edge clock pins of registers and SRAMs that a clock, by name, reaches
proc clock_sinks {clock} {
    set sinks [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach cell [get_cells -hierarchical -quiet -filter "is_memory == true"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock] && $clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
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

say "Clock insertion delay and skew, $corner corner ([corner_tag $corner])"
say "limits: $limits_origin"
say ""
say "Arrivals are those of the rising edge at register and SRAM clock pins,"
say "counted from the clock's port, with the derates of the constraints taken"
say "off, so each figure is the tree's own at this corner."
say ""

# partition
set views [load_level wcob_link $corner]
say "wcob_link"
say "layout:     [dict get $views layout] ([dict get $views stage])"
say "netlist:    [dict get $views netlist]"
say "parasitics: [dict get $views origin]"
unset_timing_derate
if {[dict get $views stage] eq "placed"} {
    say [judge 1 0 "wcob_link has no clock tree yet, so nothing is measured"]
} else {
    table_head
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set figures [arrival_figures [clock_sinks $clock] [port_arrival [get_clocks $clock]]]
        if {![llength $figures]} {
            say [judge 1 0 "$clock reaches no sink"]
            continue
        }
        say [figure_row $clock $figures]
        if {[string match rx_clk* $clock]} {
            say [judge [dict get $figures max] $limit(rx_insertion) \
                [format "%s insertion %.1f ps, limit %s" $clock [dict get $figures max] $limit(rx_insertion)]]
            say [judge [expr {[dict get $figures max] - [dict get $figures min]}] $limit(rx_skew) \
                [format "%s skew %.1f ps, limit %s" $clock [expr {[dict get $figures max] - [dict get $figures min]}] $limit(rx_skew)]]
        }
    }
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
        [format "core_clk insertion %.1f ps, limit %s" [dict get $all max] $limit(core_insertion)]]
    say [judge [expr {[dict get $all max] - [dict get $all min]}] $limit(core_skew) \
        [format "core_clk skew %.1f ps, limit %s" [expr {[dict get $all max] - [dict get $all min]}] $limit(core_skew)]]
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
}
say ""
close_report
