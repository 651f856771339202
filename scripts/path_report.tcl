# Worst setup paths and the spread of core_clk through the hierarchy, at one corner of the top

source scripts/report_common.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set path_count 20
set sink_count 10
set near_worst 25.0

# names that the placement and later repairs give the cells they add
set repair_names {^(rebuffer|split|wire|max_cap|max_length|load_slew|remap|distant_load)[0-9]+$}

set file [open_report build/reports/paths_$corner.rpt]
set started [clock seconds]
read_timing_libraries $corner

# kinds of pins
proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return "top port" }
    set ref [get_property [get_property $pin instance] ref_name]
    if {$ref eq "wcob_link"} { return "partition pin" }
    if {[string match fakeram* $ref]} { return "SRAM pin" }
    set register [regexp {^(DFF|SDF)} $ref]
    if {[string match u_link* [get_full_name $pin]]} {
        return [expr {$register ? "partition register" : "partition cell"}]
    }
    if {[string match ICG* $ref]} { return "top clock gate" }
    if {$register} { return "top register" }
    return "top cell"
}

proc ps {seconds} { expr {$seconds * 1e12} }

# The launch latency is the arrival at the start register's clock pin. A
# path from a port has none, and its data delay holds the input delay.
proc clock_pin_of {pin clock} {
    if {[get_property $pin is_port]} { return "" }
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $candidate is_register_clock]
            && $clock in [lmap found [get_property $candidate clocks] { get_name $found }]} {
            return $candidate
        }
    }
    return ""
}

proc path_figures {end} {
    set start [get_property $end startpoint]
    set launch_pin [clock_pin_of $start [get_name [get_property $end startpoint_clock]]]
    set launch [expr {$launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_max_rise]}]
    set cells 0
    set repair_cells 0
    set repair_delay 0.0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr cells
            if {[regexp $::repair_names [get_full_name [get_property $pin instance]]]} {
                incr repair_cells
                set repair_delay [expr {$repair_delay + [get_property $point arrival] - [get_property $previous arrival]}]
            }
        }
        set previous $point
    }
    set arrival [ps [$end data_arrival_time]]
    set required [ps [$end data_required_time]]
    set capture [ps [$end target_clk_delay]]
    set crpr [ps [$end check_crpr]]
    set setup [ps [$end margin]]
    set period [ps [$end target_clk_time]]
    dict create start $start end [get_property $end endpoint] clock_name [get_name [get_property $end endpoint_clock]] \
        slack [ps [$end slack]] \
        launch $launch launch_pin $launch_pin data [expr {$arrival - $launch}] capture $capture crpr $crpr \
        clock [expr {$capture + $crpr - $launch}] setup $setup \
        uncertainty [expr {$period + $capture + $crpr - $setup - $required}] \
        cells $cells repair_cells $repair_cells repair_delay $repair_delay
}

proc worst_ends {count args} {
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    lrange $ends 0 [expr {$count - 1}]
}

proc path_table {ends} {
    say [format "%3s %7s %7s %7s %7s %6s %7s %6s %4s %9s  %s" # slack_ps launch data capture crpr clock_term setup unc repair "startpoint (kind) -> endpoint (kind)"]
    set rows {}
    set index 0
    foreach end $ends {
        set figures [path_figures $end]
        lappend rows $figures
        say [format "%3d %7.1f %7.1f %7.1f %7.1f %6.1f %7.1f %6.1f %4.0f %9s  %s (%s) -> %s (%s)" [incr index] \
            [dict get $figures slack] [dict get $figures launch] [dict get $figures data] [dict get $figures capture] \
            [dict get $figures crpr] [dict get $figures clock] [dict get $figures setup] [dict get $figures uncertainty] \
            [format "%d/%d %.0f" [dict get $figures repair_cells] [dict get $figures cells] [dict get $figures repair_delay]] \
            [get_full_name [dict get $figures start]] [pin_kind [dict get $figures start]] \
            [get_full_name [dict get $figures end]] [pin_kind [dict get $figures end]]]
    }
    return $rows
}

say "Setup paths and core_clk spread of wcob, $corner corner ([corner_tag $corner]), functional mode"
say ""

# top with the partition's timing model
# Sign-off times the top this way, so its worst path is the one sign-off reports.
read_liberty [partition_model $corner]
set views [load_level wcob $corner]
say "1. Worst setup paths, the top with the partition as its timing model"
say "layout:      [dict get $views layout] ([dict get $views stage])"
say "netlist:     [dict get $views netlist]"
say "parasitics:  [dict get $views origin]"
say "model:       [partition_model $corner]"
say "constraints: constraints/wcob.func.sdc, clocks [dict get $views clocks], derates on"
say ""
say "Times in ps. launch and capture are the clock latencies at the start and end"
say "registers' clock pins (with the derates), data is the startpoint's clock pin to"
say "the endpoint, crpr the common path credit, and clock_term = capture + crpr - launch,"
say "which is negative where the capture clock comes earlier than the launch clock."
say "slack = period - data + clock_term - setup - unc. repair gives the repair buffers"
say "among the data path's cells and their delay (rebuffer, load_slew and other repair names)."
say ""
set rows [path_table [worst_ends $path_count]]
say ""

# every end by kind
set worst_slack [dict get [lindex $rows 0] slack]
set pairs [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
foreach end $ends {
    set key "[pin_kind [get_property $end startpoint]] -> [pin_kind [get_property $end endpoint]]"
    set slack [get_property $end slack]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [dict create count 0 near 0 worst 1e30 path ""]
    }
    dict with pairs $key {
        incr count
        if {$slack <= $worst_slack + $near_worst} { incr near }
        if {$slack < $worst} {
            set worst $slack
            set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
    }
}
say "Setup ends by kind of start and end: all ends, those within $near_worst ps of the worst, and the worst ([llength $ends] ends)"
say [format "%-38s %7s %6s %8s  %s" "start -> end" ends near worst_ps "worst path"]
foreach key [lsort [dict keys $pairs]] {
    dict with pairs $key {
        say [format "%-38s %7d %6d %8.1f  %s" $key $count $near $worst $path]
    }
}
say ""

# The same paths with the derates off, to tell the tree's own skew from the derates' share
unset_timing_derate
say "The same paths' clock pins with the derates off (arrival from the core_clk port)"
say [format "%3s %8s %8s %8s  %s" # launch capture skew "launch pin -> capture pin"]
set reference [get_property [get_ports core_clk] arrival_max_rise]
set index 0
foreach row $rows {
    incr index
    set launch_pin [dict get $row launch_pin]
    set end [dict get $row end]
    set capture_pin [clock_pin_of $end [dict get $row clock_name]]
    if {$launch_pin eq "" || $capture_pin eq ""} {
        say [format "%3d %8s %8s %8s  %s" $index - - - "no clock pin at one end"]
        continue
    }
    set launch [expr {[get_property $launch_pin arrival_max_rise] - $reference}]
    set capture [expr {[get_property $capture_pin arrival_max_rise] - $reference}]
    say [format "%3d %8.1f %8.1f %8.1f  %s -> %s" $index $launch $capture [expr {$capture - $launch}] \
        [get_full_name $launch_pin] [get_full_name $capture_pin]]
}
say ""

# flat read, derates off
set flat [load_flat $corner]
unset_timing_derate
if {![llength [get_cells -quiet u_link0/*]]} { error "the flat read left u_link0 without cells" }
if {"placed" in [list [dict get $flat top stage] [dict get $flat link stage]]} {
    error "a level has no clock tree yet, so there is no spread to measure"
}
say "2. core_clk sinks through the hierarchy (flat read of both netlists, derates off)"
say "top layout:        [dict get $flat top layout] ([dict get $flat top stage])"
say "top parasitics:    [dict get $flat top origin]"
say "partition layout:  [dict get $flat link layout] ([dict get $flat link stage])"
say "partition parasitics, read under u_link0 to u_link3: [dict get $flat link origin]"
say ""

set clock [get_clocks core_clk]
set reference [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]

# The sinks that scripts/clock_report.tcl counts, each pin once
set sinks [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -quiet -filter "is_memory == true"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock] && "core_clk" in [lmap found [get_property $pin clocks] { get_name $found }]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# clock paths
# Each sink is walked back to the port through the pin that carries core_clk
# latest, so the clock mux is passed on its core_clk input.
proc clock_source_pin {pin} {
    set best ""
    set best_time -1e30
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational}} continue
            set from [$edge from_pin]
            if {"core_clk" ni [lmap found [get_property $from clocks] { get_name $found }]} continue
            set time [get_property $from arrival_max_rise]
            if {$time > $best_time} {
                set best $from
                set best_time $time
            }
        }
        $edges finish
    }
    return $best
}

# The cells from the port to a driver pin, as a list of driver pins
proc driver_chain {driver {depth 0}} {
    global chain_memo
    set name [get_full_name $driver]
    if {[info exists chain_memo($name)]} { return $chain_memo($name) }
    if {$depth > 100} { error "the clock path ahead of $name does not reach the port" }
    if {[get_property $driver is_port]} { return [set chain_memo($name) {}] }
    set input [clock_source_pin $driver]
    if {$input eq ""} { error "no core_clk input found ahead of $name" }
    set upstream [clock_source_pin $input]
    if {$upstream eq ""} { error "no core_clk driver found ahead of [get_full_name $input]" }
    set chain_memo($name) [concat [driver_chain $upstream [incr depth]] [list $driver]]
}

proc cell_of {pin} { get_property $pin instance }
proc ref_of {pin} { get_property [cell_of $pin] ref_name }
proc arrival_of {pin} { expr {[get_property $pin arrival_max_rise] - $::reference} }

set records {}
foreach name [dict keys $sinks] {
    set pin [dict get $sinks $name]
    set driver [clock_source_pin $pin]
    if {$driver eq ""} { error "no core_clk driver found ahead of $name" }
    set chain [driver_chain $driver]
    set gates [lmap step $chain { expr {[string match ICG* [ref_of $step]] ? [get_full_name [cell_of $step]] : [continue]} }]
    lappend records [dict create name $name pin $pin kind [pin_kind $pin] arrival [arrival_of $pin] chain $chain \
        gate [expr {[llength $gates] ? [lindex $gates end] : "ungated"}] leaf $driver]
}
set records [lmap pair [lsort -real -index 0 [lmap record $records { list [dict get $record arrival] $record }]] { lindex $pair 1 }]

proc figures_of {records} {
    set times [lmap record $records { dict get $record arrival }]
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc group_table {title key records {rows 0}} {
    set groups [dict create]
    foreach record $records { dict lappend groups [dict get $record $key] $record }
    set lines {}
    dict for {name members} $groups { lappend lines [list $name {*}[figures_of $members]] }
    set lines [lsort -real -index 4 $lines]
    say $title
    say [format "%-52s %6s %8s %8s %8s" "" sinks min_ps max_ps mean_ps]
    if {$rows && [llength $lines] > 2 * $rows} {
        set shown [concat [lrange $lines 0 [expr {$rows - 1}]] [list ...] [lrange $lines end-[expr {$rows - 1}] end]]
    } else {
        set shown $lines
    }
    foreach line $shown {
        if {$line eq "..."} { say "  ..."; continue }
        say [format "%-52s %6d %8.1f %8.1f %8.1f" {*}$line]
    }
    say ""
}

lassign [figures_of $records] count earliest latest mean
say [format "%d sinks, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $count $earliest $latest $mean [expr {$latest - $earliest}]]
say ""
group_table "Sinks by kind" kind $records

# A chain is shown from the clock mux on, with the root's run of delay buffers folded
proc chain_text {chain} {
    set parts {}
    set delays 0
    foreach step $chain {
        set cell [get_full_name [cell_of $step]]
        if {[string match *_port* $cell] && [llength $parts] == 0} continue
        if {[regexp {clock_tree_delay|_clk_delay} $cell]} {
            incr delays
            set delay_arrival [arrival_of $step]
            continue
        }
        if {$delays} {
            lappend parts [format "%d delay buffers %.1f" $delays $delay_arrival]
            set delays 0
        }
        lappend parts [format "%s %s %.1f" $cell [ref_of $step] [arrival_of $step]]
    }
    join $parts " > "
}

foreach {title selection} [list "Earliest $sink_count sinks" [lrange $records 0 [expr {$sink_count - 1}]] \
        "Latest $sink_count sinks" [lreverse [lrange $records end-[expr {$sink_count - 1}] end]]] {
    say "$title, with the cells of their clock path and the arrival at each output"
    foreach record $selection {
        say [format "%7.1f  %-18s %s (%d cells)" [dict get $record arrival] [dict get $record kind] \
            [dict get $record name] [llength [dict get $record chain]]]
        say "         [chain_text [dict get $record chain]]"
    }
    say ""
}

# spread by gate, depth and leaf, for the top's own sinks
set top_records {}
foreach record $records {
    if {![string match partition* [dict get $record kind]]} { lappend top_records $record }
}
set depth_records [lmap record $top_records {
    dict set record depth [format "%2d cells" [llength [dict get $record chain]]]
}]
group_table "The top's sinks by the number of cells on their clock path" depth $depth_records
set gate_records [lmap record $top_records {
    set gate [dict get $record gate]
    if {$gate ne "ungated"} {
        set output [lindex [lmap step [dict get $record chain] {
            expr {[get_full_name [cell_of $step]] eq $gate ? $step : [continue]}
        }] end]
        set gate [format "%s %.1f" $gate [arrival_of $output]]
    }
    dict set record gate_name $gate
}]
group_table "The top's sinks by the last clock gate on their clock path (gate, arrival at its output)" gate_name $gate_records
set leaf_records [lmap record $top_records {
    set leaf [dict get $record leaf]
    dict set record leaf_name [format "%s %s %.1f" [get_full_name [cell_of $leaf]] [ref_of $leaf] [arrival_of $leaf]]
}]
group_table "The top's leaf drivers (name, cell, arrival at the output), 8 earliest and 8 latest" leaf_name $leaf_records 8

# The leaves of the earliest and latest sinks, with the wire ahead of each
set leaves {}
foreach record [concat [lrange $records 0 [expr {$sink_count - 1}]] [lrange $records end-[expr {$sink_count - 1}] end]] {
    set leaf [dict get $record leaf]
    if {[get_full_name $leaf] ni [lmap known $leaves { get_full_name $known }]} { lappend leaves $leaf }
}
say "Leaves of those sinks: the driver ahead, the leaf's input and output, times in ps"
say [format "%-26s %-20s %7s %7s %6s %7s %6s %5s" leaf cell driver_out input in_slew output slew sinks]
foreach leaf $leaves {
    set input [clock_source_pin $leaf]
    set driver [clock_source_pin $input]
    set loads [llength [lmap record $records { expr {[dict get $record leaf] eq $leaf ? 1 : [continue]} }]]
    say [format "%-26s %-20s %7.1f %7.1f %6.1f %7.1f %6.1f %5d" [get_full_name [cell_of $leaf]] [ref_of $leaf] \
        [arrival_of $driver] [arrival_of $input] [get_property $input slew_max_rise] [arrival_of $leaf] \
        [get_property $leaf slew_max_rise] $loads]
}
say ""

# where those leaves stand
# The flat read holds no layout, so positions come from the top's DEF, and
# the SRAMs' widths from their abstracts.
proc wire_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} { lappend loads [get_full_name [cell_of [$edge to_pin]]] }
        }
        $edges finish
    }
    return $loads
}

set wanted [dict create]
set leaf_rows {}
foreach leaf $leaves {
    set driver [clock_source_pin [clock_source_pin $leaf]]
    set siblings [wire_loads $driver]
    lappend leaf_rows [list [get_full_name [cell_of $leaf]] [get_full_name [cell_of $driver]] $siblings]
    foreach name [concat [list [get_full_name [cell_of $leaf]] [get_full_name [cell_of $driver]]] $siblings] {
        dict set wanted $name 1
    }
}
set def [file rootname [dict get $flat top layout]].def
if {![file exists $def]} { error "$def, the DEF of [dict get $flat top layout], does not exist" }
set widths [dict create]
foreach macro {fakeram7_256x256 fakeram_256x64} {
    set channel [open $platform/lef/$macro.lef]
    regexp {SIZE\s+([0-9.]+)\s+BY} [read $channel] -> width
    close $channel
    dict set widths $macro $width
}
set positions [dict create]
set srams {}
set channel [open $def]
set units 1000.0
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> name master x y]} continue
    set name [string map {\\ ""} $name]
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    if {[dict exists $wanted $name]} { dict set positions $name [list $x $y] }
    if {[dict exists $widths $master]} { lappend srams [list $x [expr {$x + [dict get $widths $master]}] $name] }
}
close $channel
proc place_text {name} {
    if {![dict exists $::positions $name]} { return "$name (not placed)" }
    format "%s (%.1f, %.1f)" $name {*}[dict get $::positions $name]
}
say "Positions of those leaves and of the branch buffer ahead of each, in um, from $def"
foreach row $leaf_rows {
    lassign $row leaf driver siblings
    set xs [lmap name $siblings { expr {[dict exists $positions $name] ? [lindex [dict get $positions $name] 0] : [continue]} }]
    say [format "%s: fed by %s, which drives %d leaves from x %.1f to %.1f" [place_text $leaf] [place_text $driver] \
        [llength $siblings] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    if {[dict exists $positions $leaf]} {
        set x [lindex [dict get $positions $leaf] 0]
        foreach sram [lsort -real -index 0 $srams] {
            lassign $sram left right name
            if {$right <= $x && $x - $right < 20.0} { say [format "    %.1f um east of %s (x %.1f to %.1f)" [expr {$x - $right}] $name $left $right] }
            if {$left >= $x && $left - $x < 20.0} { say [format "    %.1f um west of %s (x %.1f to %.1f)" [expr {$left - $x}] $name $left $right] }
        }
    }
}
say ""

say "run time [expr {[clock seconds] - $started}] s"
say "verdict: ran to its end; an analysis, no figure is judged"
close $report
