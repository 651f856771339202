# The top's design and timing repair cells by the step that added them, by cell and by the nets they serve

source scripts/report_common.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : [level_layout wcob]}]
set placed_netlist [expr {[info exists ::env(PLACED_NETLIST)] ? $::env(PLACED_NETLIST) : "build/wcob/3_place.v"}]
set place_log [expr {[info exists ::env(PLACE_LOG)] ? $::env(PLACE_LOG) : "build/wcob/3_place.log"}]
set synth_netlist build/wcob/synth.v
foreach input [list $layout $placed_netlist $place_log $synth_netlist] {
    if {![file exists $input]} { error "$input does not exist" }
}

set file [open_report build/reports/repair_wcob.rpt]
set started [clock seconds]
read_layout wcob $layout
set block [ord::get_db_block]

proc plain_name {object} { string map {\\ ""} [$object getName] }

proc netlist_names {netlist} {
    set names {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+[A-Za-z_]\w*\s+\\?(\S+)\s*\(} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}

foreach name [netlist_names $synth_netlist] { set synthesized($name) 1 }
if {![array size synthesized]} { error "$synth_netlist holds no cell instances" }

# steps by name
# Repair names carry one counter over the whole flow, so the placement's own
# steps show as ranges. Design repair names its buffers load_slew and
# max_length, which marks its range. Rebuffers below it come from the
# repair inside global placement, and those above it, up to the placed
# netlist's last repair name, from timing repair.
set repair_pattern {^(rebuffer|split|wire|max_cap|max_length|load_slew|remap|distant_load)([0-9]+)$}
set design_numbers {}
set placed_numbers {}
set placed_repairs {}
foreach name [netlist_names $placed_netlist] {
    if {![regexp $repair_pattern $name -> prefix number]} continue
    lappend placed_numbers $number
    lappend placed_repairs [list $prefix $number]
    if {$prefix in {load_slew max_length split wire max_cap}} { lappend design_numbers $number }
}
if {![llength $design_numbers]} { error "$placed_netlist holds no design repair buffers" }
set design_first [tcl::mathfunc::min {*}$design_numbers]
set design_last [tcl::mathfunc::max {*}$design_numbers]
set placed_last [tcl::mathfunc::max {*}$placed_numbers]

set steps {
    global "placement: repair within global placement"
    design "placement: design repair"
    timing "placement: timing repair"
    later  "later stages"
}

proc step_of {prefix number} {
    global design_first design_last placed_last
    if {$number > $placed_last} { return later }
    if {$number >= $design_first && $number <= $design_last} { return design }
    if {$number < $design_first} { return global }
    return timing
}

# figures of the placement log
set channel [open $place_log]
set log_text [read $channel]
close $channel
proc log_numbers {id} {
    set found {}
    foreach {line} [regexp -all -inline -line "\\\[INFO $id\\\] \[^\n\]*" $::log_text] {
        lappend found [regexp -all -inline {[0-9]+(?:\.[0-9]+)?} [string range $line [string length "\[INFO $id\]"] end]]
    }
    return $found
}

say "Design and timing repair cells of wcob"
say "layout:          $layout"
say "placed netlist:  $placed_netlist"
say "placement log:   $place_log"
say "synthesized:     $synth_netlist"
say ""
say "Placement log figures"
foreach line [regexp -all -inline -line {\[INFO GPL-0107\][^\n]*} $log_text] {
    if {[regexp {([0-9.]+) um\^2 \(\+([0-9.]+)%\)} $line -> area share]} {
        say [format "  repair within global placement:  %s um2 of cells added (+%s%%)" $area $share]
    }
}
foreach figures [log_numbers GPL-1013] { say [format "  global placement in all:         %s um2 added (+%s%%)" {*}$figures] }
foreach {id label} {
    RSZ-0034 "design repair: slew violations found"
    RSZ-0035 "design repair: capacitance violations found"
    RSZ-0036 "design repair: fanout violations found"
    RSZ-0037 "design repair: long wires found"
    RSZ-0039 "design repair: cells resized"
    RSZ-0038 "design repair: buffers inserted, in nets"
    RSZ-0094 "timing repair: setup endpoints violating"
    RSZ-0059 "timing repair: buffers removed"
    RSZ-0040 "timing repair: buffers inserted"
    RSZ-0051 "timing repair: cells resized, then up, up match, down and threshold swaps"
    RSZ-0032 "hold buffers inserted"
} {
    foreach figures [log_numbers $id] { say [format "  %-40s %s" $label [join $figures ", "]] }
}
say [format "  name ranges: global placement below %d, design repair %d to %d (%d names), timing repair to %d" \
    $design_first $design_first $design_last [expr {$design_last - $design_first + 1}] $placed_last]
set placed_steps [dict create global 0 design 0 timing 0]
foreach item $placed_repairs { dict incr placed_steps [step_of {*}$item] }
say [format "  repair names in the placed netlist: %d global, %d design, %d timing, %d in all" \
    {*}[dict values $placed_steps] [llength $placed_repairs]]
say ""

# cells of the class
# The class is that of scripts/cell_classes.tcl: the repair names, the
# test_mode buffers of the second ECO round and copies of tie cells.
proc master_label {master} {
    if {[regexp {^(.+)_ASAP7_75t_([LRS]L?)$} $master -> cell vt]} { return [list $cell [dict get {L LVT R RVT SL SLVT} $vt]] }
    list $master -
}

set repair_cells {}
set other_cells 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[info exists synthesized($name)]} continue
    set master [[$inst getMaster] getName]
    if {[regexp $repair_pattern $name -> prefix number]} {
        lappend repair_cells [list $inst $prefix [step_of $prefix $number] {*}[master_label $master]]
    } elseif {[regexp {^test_mode_(feed|root|link[0-3])[0-9]*$} $name]
            || ([regexp {^TIE(HI|LO)} $master] && [regexp {^(.+)_[0-9]+$} $name -> load] && [info exists synthesized($load)])} {
        incr other_cells
    }
}

proc count_table {title rows columns cells {width 10}} {
    say $title
    set line [format "%-22s" ""]
    foreach column $columns { append line [format " %${width}s" $column] }
    say "$line [format %${width}s all]"
    foreach row $rows {
        set line [format "%-22s" $row]
        set total 0
        foreach column $columns {
            set value [expr {[dict exists $cells $row $column] ? [dict get $cells $row $column] : 0}]
            append line [format " %${width}d" $value]
            incr total $value
        }
        say "$line [format %${width}d $total]"
    }
    set line [format "%-22s" all]
    set total 0
    foreach column $columns {
        set sum 0
        foreach row $rows { if {[dict exists $cells $row $column]} { incr sum [dict get $cells $row $column] } }
        append line [format " %${width}d" $sum]
        incr total $sum
    }
    say "$line [format %${width}d $total]"
    say ""
}

set step_keys [dict keys $steps]
say "Steps: [join [lmap key $step_keys { string cat $key " = " [dict get $steps $key] }] {; }]"
say ""

set by_prefix [dict create]
set by_cell [dict create]
set by_vt [dict create]
foreach item $repair_cells {
    lassign $item inst prefix step cell vt
    dict update by_prefix $prefix row { dict incr row $step }
    dict update by_cell $cell row { dict incr row $step }
    dict update by_vt $vt row { dict incr row $step }
}
count_table "By name and step" [lsort [dict keys $by_prefix]] $step_keys $by_prefix
set cell_rows [lmap triple [lsort -index 0 [lsort -integer -index 1 [lmap cell [dict keys $by_cell] {
    list [regsub {x[0-9].*} $cell ""] [expr {[regexp {x([0-9]+)} $cell -> size] ? $size : 0}] $cell
}]]] { lindex $triple 2 }]
count_table "By cell and step" $cell_rows $step_keys $by_cell
count_table "By threshold voltage and step" [lsort [dict keys $by_vt]] $step_keys $by_vt
say [format "The class also holds %d test_mode buffers and tie copies, so %d cells in all" $other_cells \
    [expr {[llength $repair_cells] + $other_cells}]]
say ""

# trees
# A repair buffer belongs to the net that its chain of added buffers starts
# from. Port buffers, hold cells and other added buffers are passed through
# in both directions, so a net is named by the cell or port that drives it
# in the synthesized netlist and by the pins it reaches there.
proc added_buffer {inst} {
    if {[info exists ::synthesized([plain_name $inst])]} { return 0 }
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc net_root {net} {
    global root_memo
    set key [$net getId]
    if {[info exists root_memo($key)]} { return $root_memo($key) }
    set root [list undriven [$net getName] $net]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [list "top port" [$bterm getName] $net] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[added_buffer $inst] && [buffer_input $inst] ne "NULL"} {
            set root [net_root [buffer_input $inst]]
        } else {
            set root [list [driver_kind $iterm] "[plain_name $inst]/[[$iterm getMTerm] getName]" $net]
        }
    }
    set root_memo($key) $root
}

proc driver_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "wcob_link"} { return "partition output" }
    if {[string match fakeram* $master]} { return "SRAM output" }
    if {[regexp {^remap} [plain_name $inst]]} { return "rebuilt logic" }
    if {[regexp {^TIE} $master]} { return "tie cell" }
    if {[regexp {^(DFF|SDF)} $master]} { return "top register" }
    return "top logic"
}

proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $pin "" bus
    if {$master eq "wcob_link"} { return "partition $bus" }
    if {[string match fakeram* $master]} { return "SRAM $bus" }
    if {[regexp {^(DFF|SDF)} $master]} { return "register $pin" }
    if {[regexp {^ICG} $master]} { return "clock gate $pin" }
    return "logic input"
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_location {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location $iterm] }
    }
    return {}
}

# loads reached through added buffers, and the added buffers passed
proc net_loads {net} {
    set loads {}
    set buffers {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set box [$bterm getBBox]
                lappend loads [list "top output port" [list [$box xMin] [$box yMin]]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[added_buffer $inst] && [buffer_output $inst] ne "NULL"} {
                lappend buffers $inst
                lappend waiting [buffer_output $inst]
            } else {
                lappend loads [list [load_kind $iterm] [location $iterm]]
            }
        }
    }
    list $loads $buffers
}

set trees [dict create]
foreach item $repair_cells {
    lassign $item inst prefix step
    if {$prefix eq "remap"} continue
    set input [buffer_input $inst]
    if {$input eq "NULL"} continue
    lassign [net_root $input] kind name net
    dict set trees [$net getId] root [list $kind $name]
    dict set trees [$net getId] net $net
    dict update trees [$net getId] tree { dict update tree steps counts { dict incr counts $step } }
}

# what a tree serves, first match in this order
proc tree_use {root loads} {
    lassign $root kind name
    set kinds [lsort -unique [lmap load $loads { lindex $load 0 }]]
    if {$kind eq "top port" && $name eq "scan_en"} { return "scan enable" }
    if {$kind eq "top port" && $name eq "test_mode"} { return "test_mode" }
    if {[regexp -nocase {rst|reset} $name]} { return "resets" }
    if {$kind eq "SRAM output"} { return "SRAM outputs" }
    if {$kind eq "partition output"} { return "partition outputs" }
    if {$kind eq "top port"} { return "top input ports" }
    if {[lsearch -glob $kinds "SRAM *"] >= 0} { return "SRAM inputs" }
    if {[lsearch -glob $kinds "partition *"] >= 0} { return "partition inputs" }
    if {"top output port" in $kinds} { return "top output ports" }
    return "top registers and logic"
}

set uses [dict create]
set use_trees [dict create]
set use_loads [dict create]
set rows {}
set shapes [dict create]
dict for {id tree} $trees {
    lassign [net_loads [dict get $tree net]] loads buffers
    set use [tree_use [dict get $tree root] $loads]
    set counts [dict get $tree steps]
    dict for {step count} $counts { dict update uses $use row { dict incr row $step $count } }
    dict incr use_trees $use
    dict incr use_loads $use [llength $loads]
    set points [lmap load $loads { lindex $load 1 }]
    set origin [driver_location [dict get $tree net]]
    if {[llength $origin]} { lappend points $origin }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[llength $points] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron] : 0.0}]
    set reach 0.0
    if {[llength $origin]} {
        foreach point $points {
            set distance [expr {(abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1]))
                / double([$block getDbUnitsPerMicron])}]
            if {$distance > $reach} { set reach $distance }
        }
    }
    set load_kinds [dict create]
    foreach load $loads { dict incr load_kinds [lindex $load 0] }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    lappend rows [list $total [dict get $tree root] [llength $loads] $span $load_kinds $counts $use $reach]

    # shape of the trees that global placement's repair built
    if {[dict exists $counts global]} {
        set fanout [llength $loads]
        set fanout_bin [expr {$fanout <= 1 ? "1" : $fanout <= 4 ? "2-4" : $fanout <= 16 ? "5-16" : $fanout <= 64 ? "17-64" : "65+"}]
        set span_bin [expr {$reach < 25 ? "<25" : $reach < 50 ? "25-50" : $reach < 100 ? "50-100" : $reach < 200 ? "100-200" : "200+"}]
        dict update shapes $fanout_bin row { dict incr row $span_bin [dict get $counts global] }
    }
}

set use_order {"scan enable" test_mode resets "SRAM outputs" "partition outputs" "top input ports" "SRAM inputs"
    "partition inputs" "top output ports" "top registers and logic"}
count_table "Repair buffers by what the net serves and by step (remap cells left out)" \
    [lmap use $use_order { expr {[dict exists $uses $use] ? $use : [continue]} }] $step_keys $uses
say [format "%-22s %8s %8s" "" nets loads]
foreach use $use_order {
    if {![dict exists $use_trees $use]} continue
    say [format "%-22s %8d %8d" $use [dict get $use_trees $use] [dict get $use_loads $use]]
}
say ""
say "Order of the uses above: a net counts under the first that fits. Loads are"
say "the pins that the net reaches through added buffers."
say ""

say "Buffers that global placement's repair added, by the net's loads (rows) and the distance in um"
say "from its driver to the farthest load (columns)"
set span_bins {<25 25-50 50-100 100-200 200+}
count_table "" [lmap bin {1 2-4 5-16 17-64 65+} { expr {[dict exists $shapes $bin] ? $bin : [continue]} }] $span_bins $shapes 8

say "The 25 nets with the most repair buffers"
say "span is the half perimeter of the driver and loads, reach the distance to the farthest load, in um"
say [format "%7s %7s %7s %7s  %-24s %s" buffers loads span reach use "driver (kind): loads by kind; buffers by step"]
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 24] {
    lassign $row total root loads span load_kinds counts use reach
    set kinds [lrange [lsort -integer -decreasing -stride 2 -index 1 $load_kinds] 0 7]
    say [format "%7d %7d %7.1f %7.1f  %-24s %s (%s): %s; %s" $total $loads $span $reach $use [lindex $root 1] [lindex $root 0] \
        [join [lmap {kind count} $kinds { string cat $count " " $kind }] ", "] \
        [join [lmap {step count} $counts { string cat $count " " $step }] ", "]]
}
say ""

say "run time [expr {[clock seconds] - $started}] s"
say "verdict: ran to its end; an analysis, no figure is judged"
close $report
