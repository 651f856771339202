# Gray pointer buses of the link partition at the slow corner

source scripts/report_common.tcl

array set limit {gray_bit 600 gray_spread 300}
set limits_origin [read_limits]

set file [open_report build/reports/gray_bus.rpt]
read_timing_libraries slow
set views [load_level wcob_link slow]

say "Gray buses of wcob_link, slow corner (SS)"
say "layout:      [dict get $views layout] ([dict get $views stage])"
say "netlist:     [dict get $views netlist]"
say "parasitics:  [dict get $views origin]"
say "clocks:      [dict get $views clocks]"
say "limits:      $limits_origin: $limit(gray_bit) ps a bit, $limit(gray_spread) ps spread a bus"
say ""
say "The partition is one abstract placed four times (u_link0 to u_link3), so"
say "its 8 buses stand for all 32 of the block. A bit's delay runs from the"
say "launch flop's clock pin to the D pin of the first synchronizer stage, with"
say "the late derate. Its arrival adds the launch clock arrival and takes off"
say "the capture clock arrival at that stage, and a bus's spread is the largest"
say "arrival less the smallest."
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

say [format "%-22s %3s %-10s %-10s %9s %9s %9s %9s  %s" bus bit launch capture launch_ps delay_ps capture_ps arrival_ps result]

# A pin-to-pin bound on each bit makes the arrival of its path the data delay
# alone, whatever the clock-to-clock exceptions of the constraints hold.
set found 0
set worst_bit 0.0
set worst_spread 0.0
foreach lane {0 1 2 3} {
    foreach pointer {write read} {
        set bus "u_lane$lane.${pointer}_gray"
        set stages [get_cells -quiet "u_lane$lane.u_${pointer}_gray_sync.stage1\\\[*"]
        set arrivals {}
        for {set bit 0} {$bit < 4} {incr bit} {
            set capture {}
            foreach cell $stages {
                if {[string match "*.stage1\\\[$bit\\\]*" [get_full_name $cell]]} { lappend capture $cell }
            }
            set launch [get_cells -quiet "u_lane$lane.${pointer}_gray\\\[$bit\\\]*"]
            if {[llength $capture] != 1 || [llength $launch] != 1} {
                say [judge 1 0 [format "%-22s %3d %d launch and %d first-stage flops found" $bus $bit [llength $launch] [llength $capture]]]
                continue
            }
            set from [clock_pin $launch]
            set to [data_pin $capture]
            set_max_delay $limit(gray_bit) -ignore_clock_latency -from $from -to $to
            set path [find_timing_paths -from $from -to $to -path_delay max]
            if {![llength $path]} {
                say [judge 1 0 [format "%-22s %3d no timed path from %s to %s" $bus $bit [get_full_name $from] [get_full_name $to]]]
                continue
            }
            set launch_clock [get_name [get_property $path startpoint_clock]]
            set capture_clock [get_name [get_property $path endpoint_clock]]
            set expected [expr {$pointer eq "write" ? [list rx_clk$lane core_clk] : [list core_clk rx_clk$lane]}]
            if {[list $launch_clock $capture_clock] ne $expected} {
                say [judge 1 0 [format "%-22s %3d runs from %s to %s, not from %s to %s" $bus $bit \
                    $launch_clock $capture_clock {*}$expected]]
                continue
            }
            set delay [get_property $path arrival]
            set launch_at [get_property $from arrival_max_rise]
            set capture_at [get_property [clock_pin $capture] arrival_max_rise]
            set arrival [expr {$launch_at + $delay - $capture_at}]
            lappend arrivals $arrival
            set worst_bit [expr {max($worst_bit, $delay)}]
            set result [judge $delay $limit(gray_bit) ""]
            say [format "%-22s %3d %-10s %-10s %9.1f %9.1f %9.1f %9.1f  %s" $bus $bit \
                $launch_clock $capture_clock $launch_at $delay $capture_at $arrival [string trim $result]]
        }
        if {[llength $arrivals] == 4} {
            incr found
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set worst_spread [expr {max($worst_spread, $spread)}]
            say [judge $spread $limit(gray_spread) [format "%-22s spread %.1f ps" $bus $spread]]
        }
    }
}

say ""
say [format "buses measured %d of 8, worst bit %.1f ps, worst spread %.1f ps" $found $worst_bit $worst_spread]
close_report
