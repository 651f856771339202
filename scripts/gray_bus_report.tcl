# Gray pointer buses of the four partitions, read flat through the top at the slow corner

source scripts/report_common.tcl

array set limit {gray_bit 600 gray_spread 300}
set limits_origin [read_limits]

set file [open_report build/reports/gray_bus.rpt]
read_timing_libraries slow
set flat [load_flat slow]

say "Gray buses of wcob, u_link0 to u_link3 read flat, slow corner (SS)"
say "top layout:        [dict get $flat top layout] ([dict get $flat top stage])"
say "top netlist:       [dict get $flat top netlist]"
say "top parasitics:    [dict get $flat top origin]"
say "partition layout:  [dict get $flat link layout] ([dict get $flat link stage])"
say "partition netlist: [dict get $flat link netlist]"
say "partition parasitics, read under u_link0 to u_link3: [dict get $flat link origin]"
say "constraints:       constraints/wcob.func.sdc"
say "clocks:            [dict get $flat clocks]"
say "limits:            $limits_origin: $limit(gray_bit) ps a bit, $limit(gray_spread) ps spread a bus"
say ""
say "Each of the four partitions has 8 buses, so the block has 32, each"
say "measured in its own copy with that copy's clock arrivals. A bit's delay"
say "runs from the launch flop's clock pin to the D pin of the first"
say "synchronizer stage, with the late derate. Its arrival adds the launch"
say "clock arrival and takes off the capture clock arrival at that stage, and"
say "a bus's spread is the largest arrival less the smallest."
say ""

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    error "[get_full_name $cell] has no register clock pin"
}

proc data_pin {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {[llength $pin] != 1} { error "[get_full_name $cell] has no D pin" }
    return $pin
}

say [format "%-28s %3s %-11s %-11s %9s %9s %9s %9s  %s" bus bit launch capture launch_ps delay_ps capture_ps arrival_ps result]

# A pin-to-pin bound on each bit makes the arrival of its path the data delay
# alone, whatever the clock-to-clock exceptions of the constraints hold. All
# bounds are set before the first path is timed, so the timer updates once.
set buses {}
foreach partition {0 1 2 3} {
    foreach lane {0 1 2 3} {
        foreach pointer {write read} {
            set prefix u_link$partition/u_lane$lane
            set lane_clock l${partition}_rx_clk$lane
            set bus [list "$prefix.${pointer}_gray" [expr {$pointer eq "write" ? [list $lane_clock core_clk] : [list core_clk $lane_clock]}]]
            set stages [get_cells -quiet "$prefix.u_${pointer}_gray_sync.stage1\\\[*"]
            for {set bit 0} {$bit < 4} {incr bit} {
                set capture {}
                foreach cell $stages {
                    if {[string match "*.stage1\\\[$bit\\\]*" [get_full_name $cell]]} { lappend capture $cell }
                }
                set launch [get_cells -quiet "$prefix.${pointer}_gray\\\[$bit\\\]*"]
                if {[llength $capture] != 1 || [llength $launch] != 1} {
                    lappend bus [list missing [llength $launch] [llength $capture]]
                    continue
                }
                set from [clock_pin $launch]
                set to [data_pin $capture]
                set_max_delay $limit(gray_bit) -ignore_clock_latency -from $from -to $to
                lappend bus [list found $from $to [clock_pin $capture]]
            }
            lappend buses $bus
        }
    }
}

set found 0
set worst_bit 0.0
set worst_bit_bus ""
set worst_spread 0.0
set worst_spread_bus ""
foreach bus $buses {
    set bits [lassign $bus name expected]
    set arrivals {}
    set bit -1
    foreach item $bits {
        incr bit
        if {[lindex $item 0] eq "missing"} {
            say [judge 1 0 [format "%-28s %3d %d launch and %d first-stage flops found" $name $bit {*}[lrange $item 1 2]]]
            continue
        }
        lassign $item - from to capture_clock_pin
        set path [find_timing_paths -from $from -to $to -path_delay max]
        if {![llength $path]} {
            say [judge 1 0 [format "%-28s %3d no timed path from %s to %s" $name $bit [get_full_name $from] [get_full_name $to]]]
            continue
        }
        set launch_clock [get_name [get_property $path startpoint_clock]]
        set capture_clock [get_name [get_property $path endpoint_clock]]
        if {[list $launch_clock $capture_clock] ne $expected} {
            say [judge 1 0 [format "%-28s %3d runs from %s to %s, not from %s to %s" $name $bit \
                $launch_clock $capture_clock {*}$expected]]
            continue
        }
        set delay [get_property $path arrival]
        set launch_at [get_property $from arrival_max_rise]
        set capture_at [get_property $capture_clock_pin arrival_max_rise]
        set arrival [expr {$launch_at + $delay - $capture_at}]
        lappend arrivals $arrival
        if {$delay > $worst_bit} {
            set worst_bit $delay
            set worst_bit_bus "$name bit $bit"
        }
        set result [judge $delay $limit(gray_bit) ""]
        say [format "%-28s %3d %-11s %-11s %9.1f %9.1f %9.1f %9.1f  %s" $name $bit \
            $launch_clock $capture_clock $launch_at $delay $capture_at $arrival [string trim $result]]
    }
    if {[llength $arrivals] == 4} {
        incr found
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$spread > $worst_spread} {
            set worst_spread $spread
            set worst_spread_bus $name
        }
        say [judge $spread $limit(gray_spread) [format "%-28s spread %.1f ps" $name $spread]]
    }
}

say ""
say [format "buses measured %d of 32, worst bit %.1f ps (%s), worst spread %.1f ps (%s)" \
    $found $worst_bit $worst_bit_bus $worst_spread $worst_spread_bus]
say [judge [expr {32 - $found}] 0 "all 32 buses measured"]
close_report
