# Cells of one level's layout by class, and its hold cells by kind of endpoint

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcob_link"}]
source scripts/report_common.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : [level_layout $level]}]
if {![file exists $layout]} { error "LAYOUT names $layout, which does not exist" }
set netlist [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "build/$level/synth.v"}]
if {![file exists $netlist]} { error "the synthesized netlist $netlist does not exist" }
set stage [file rootname [file tail $layout]]
set file [open_report build/reports/cells_${level}_$stage.rpt]
set started [clock milliseconds]

read_layout $level $layout
set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# synthesized instances
# Synthesis names its cells _<n>_ or after the RTL register or instance. The
# layout keeps those names, also for flops that the scan swap replaced and
# cells that repair resized, and makes up new names for every cell it adds.
set channel [open $netlist]
set netlist_count 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+[A-Za-z_]\w*\s+\\?(\S+)\s*\($} $line -> name]} {
        set synthesized($name) 1
        incr netlist_count
    }
}
close $channel
if {!$netlist_count} { error "$netlist holds no cell instances" }

# Cells that a functional ECO adds, by the names in its patch
set eco_patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : ""}]
if {$eco_patch ne ""} {
    set channel [open $eco_patch]
    while {[gets $channel line] >= 0} {
        if {[regexp {^eco_(cell|register) \{?([^ {}]+)\}? } $line -> kind name]} { set eco_cell($name) 1 }
    }
    close $channel
    if {![array exists eco_cell]} { error "$eco_patch names no cell" }
}

# The top's tree stage names the buffer beside each SRAM's clock pin after the SRAM
set sram_clock_buffers {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend sram_clock_buffers [string map {. _ [ _ ] _} [plain_name $inst]]_clock
    }
}

# classes
set class_order {
    logic      "synthesized logic"
    eco        "ECO patch"
    registers  "synthesized registers"
    gates      "clock gates"
    tree       "clock tree buffers"
    fanout     "planned fanout trees"
    ports      "port buffers"
    repair     "design and timing repair"
    hold       "hold cells"
    lockup     "lockup latches"
    srams      "SRAMs"
    partitions "partition instances"
    taps       "tap cells"
    fill       "filler and decap"
}

proc matching_classes {name master} {
    global synthesized sram_clock_buffers block eco_cell
    set classes {}
    if {[info exists eco_cell($name)]} { return eco }
    set from_synthesis [info exists synthesized($name)]
    set physical [regexp {^(TAPCELL|FILLER|DECAP)} $master]
    set macro [regexp {^(fakeram|wcob_link$)} $master]
    set register [regexp {^(DFF|SDF|DHL|DLL)} $master]
    set gate [regexp {^ICG} $master]

    if {[regexp {^TAPCELL} $master]} { lappend classes taps }
    if {[regexp {^(FILLER|DECAP)} $master]} { lappend classes fill }
    if {[regexp {^fakeram} $master]} { lappend classes srams }
    if {$master eq "wcob_link"} { lappend classes partitions }

    if {$from_synthesis} {
        if {$register} { lappend classes registers }
        if {$gate} { lappend classes gates }
        if {!$register && !$gate && !$physical && !$macro} { lappend classes logic }
        return $classes
    }

    # the top's ECO names the hold cells at the partitions' inputs itself
    if {[regexp {^(partition_)?hold[0-9]+$} $name]} { lappend classes hold }
    if {[regexp {^(input|output)[0-9]+$} $name]} { lappend classes ports }
    # tree builder, the top's trunks and their delay buffers, SRAM and clock port buffers
    if {[regexp {^clkbuf_} $name]
        || [regexp {^(core|scan)_clk_(root|centre|west|east|feed|split|delay[0-9]*)$} $name]
        || [regexp {^clock_tree_delay[0-9]*$} $name]
        || [regexp {^scan_clk_shift_delay[0-9]*$} $name]
        || $name in $sram_clock_buffers
        || ([regexp {^(.+)_port[0-9]*$} $name -> port] && [$block findBTerm $port] ne "NULL")} {
        lappend classes tree
    }
    # placement's trees on scan_en and the word selects
    if {[regexp {^.+_tree_(port|[0-9]+_[0-9]+)(_c[0-9]+)?(_[0-9]+)?$} $name] && [regexp {^BUF} $master]} {
        lappend classes fanout
    }
    # Design repair copies a tie cell for each load and names the copy after it
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|remap|distant_load)[0-9]+$} $name]
        || [regexp {^test_mode_(feed|root|link[0-3])[0-9]*$} $name]
        || ([regexp {^TIE(HI|LO)} $master] && [regexp {^(.+)_[0-9]+$} $name -> load]
            && [info exists synthesized($load)])} {
        lappend classes repair
    }
    if {[regexp {^(DHL|DLL)} $master]} { lappend classes lockup }
    return $classes
}

foreach {class label} $class_order { set count($class) 0 }
set unclassed {}
set doubled {}
set found 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[info exists synthesized($name)]} { incr found }
    set classes [matching_classes $name $master]
    if {[llength $classes] == 1} {
        set class_of($name) [lindex $classes 0]
        incr count([lindex $classes 0])
    } elseif {[llength $classes] == 0} {
        lappend unclassed "$name ($master)"
    } else {
        lappend doubled "$name ($master: [join $classes {, }])"
    }
}

say "Cells of $level by class"
say "layout: $layout ([layout_stage $layout])"
say "synthesized netlist: $netlist, $netlist_count instances, $found of them in the layout"
say ""

# A layout that holds few of the netlist's names was made from another netlist
if {$found < 0.9 * $netlist_count} {
    say [judge 1 0 "the layout holds $found of the $netlist_count instances of $netlist"]
}
foreach item [lrange $unclassed 0 19] { say [judge 1 0 "$item matches no class"] }
foreach item [lrange $doubled 0 19] { say [judge 1 0 "$item matches more than one class"] }
if {[llength $unclassed] > 20} { say [judge 1 0 "[llength $unclassed] instances match no class in all"] }
if {[llength $doubled] > 20} { say [judge 1 0 "[llength $doubled] instances match more than one class in all"] }

say [format "%-28s %8s" class cells]
set cells 0
foreach {class label} $class_order {
    if {$class in {srams partitions taps fill}} continue
    say [format "%-28s %8d" $label $count($class)]
    incr cells $count($class)
}
say [format "%-28s %8d" "cells, taps and fill apart" $cells]
foreach {class label} $class_order {
    if {$class ni {srams partitions taps fill}} continue
    say [format "%-28s %8d" $label $count($class)]
}
say [format "%-28s %8d" "instances in all" [llength [$block getInsts]]]
say ""

# clock trees
# A clock pin's tree is named by the clock ports above the cell or port at
# which the tree hangs (the clock mux of synthesis), found by walking up
# through tree buffers and clock gates. The top's hand-built trunks hang on
# the same mux as its register tree, and count as trees of their own.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {}
}

proc clock_tree {iterm} {
    global class_of tree_memo
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "unclocked" }
    set key [$net getId]
    if {[info exists tree_memo($key)]} { return $tree_memo($key) }
    set trunk ""
    while {1} {
        lassign [driver_of $net] kind driver
        if {$kind eq "cell"} {
            set inst [$driver getInst]
            set name [plain_name $inst]
            if {[info exists class_of($name)] && $class_of($name) in {tree gates}} {
                regexp {^(core_clk|scan_clk)_root$} $name -> trunk
                set input [$inst findITerm [expr {$class_of($name) eq "gates" ? "CLK" : "A"}]]
                set net [$input getNet]
                if {$net ne "NULL"} continue
                set source "open input of $name"
            } else {
                set source [clock_source $inst]
            }
        } elseif {$kind eq "port"} {
            set source $driver
        } else {
            set source "undriven net [$net getName]"
        }
        break
    }
    set tree_memo($key) [expr {$trunk ne "" ? "$trunk trunk" : "$source tree"}]
}

# The clock ports a few cells above a clock mux. scan_clk feeds every mux,
# so it names a tree only where it is alone.
proc clock_source {inst} {
    set ports {}
    set cells [list $inst]
    for {set depth 0} {$depth < 4 && [llength $cells]} {incr depth} {
        set above {}
        foreach cell $cells {
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lassign [driver_of [$input getNet]] kind driver
                if {$kind eq "port" && [string match *clk* $driver]} { lappend ports $driver }
                if {$kind eq "cell"} { lappend above [$driver getInst] }
            }
        }
        set cells $above
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] > 1} { set ports [lsearch -all -inline -not -exact $ports scan_clk] }
    if {![llength $ports]} { return [plain_name $inst] }
    join $ports +
}

# A partition input or output belongs to the lane clock its name carries,
# or else to core_clk
proc partition_clock {inst pin} {
    if {[regexp {^rx_[a-z]+([0-3])} $pin -> lane]} { return [$inst findITerm rx_clk$lane] }
    $inst findITerm core_clk
}

# launching trees
# The trees of the registers, SRAMs and partition outputs that reach a net
# through logic, and "port" for an input port
proc launch_trees {net} {
    global class_of launch_memo
    set key [$net getId]
    if {[info exists launch_memo($key)]} { return $launch_memo($key) }
    set launch_memo($key) {}
    set trees {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend trees port }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set class [expr {[info exists class_of([plain_name $inst])] ? $class_of([plain_name $inst]) : ""}]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            lappend trees [clock_tree [$inst findITerm CLK]]
        } elseif {[string match fakeram* $master]} {
            lappend trees [clock_tree [$inst findITerm clk]]
        } elseif {$class eq "partitions"} {
            lappend trees [clock_tree [partition_clock $inst [[$iterm getMTerm] getName]]]
        } elseif {$class in {tree gates}} {
            lappend trees [clock_tree $iterm]
        } elseif {![regexp {^TIE} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend trees {*}[launch_trees [$input getNet]]
                }
            }
        }
    }
    set launch_memo($key) [lsort -unique $trees]
}

# hold endpoints
# A hold cell's endpoints are the pins its output reaches through other hold
# cells, buffers and inverters.
proc passes_through {inst} {
    global class_of
    set name [plain_name $inst]
    if {![info exists class_of($name)] || $class_of($name) eq "tree"} { return 0 }
    if {$class_of($name) eq "hold"} { return 1 }
    regexp {^(BUF|INV|HB)x} [[$inst getMaster] getName]
}

proc endpoints {net} {
    global endpoint_memo
    set key [$net getId]
    if {[info exists endpoint_memo($key)]} { return $endpoint_memo($key) }
    set endpoint_memo($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_through $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[endpoints [$output getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    set endpoint_memo($key) [lsort -unique $found]
}

# An endpoint's kind, with the detail that the report counts under it
proc endpoint_kind {endpoint} {
    global class_of
    lassign $endpoint type object
    if {$type eq "port"} { return {other "output port"} }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set master [[$inst getMaster] getName]
    set class [expr {[info exists class_of([plain_name $inst])] ? $class_of([plain_name $inst]) : ""}]
    if {[regexp {^SDF} $master] && $pin eq "SI"} { return {scan "SI pin"} }
    if {$class eq "partitions" && [string match scan_in* $pin]} { return {scan "partition scan_in pin"} }
    if {[string match fakeram* $master]} { return [list sram "[regsub {\[[0-9]+\]$} $pin {}] pins"] }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && $pin eq "D"} {
        set capture [clock_tree [$inst findITerm CLK]]
    } elseif {$class eq "partitions"} {
        set capture [clock_tree [partition_clock $inst $pin]]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        return [list other "register $pin pin"]
    } else {
        return {other "logic input"}
    }
    set launches [lsearch -all -inline -not -exact [launch_trees [$object getNet]] port]
    set others [lsearch -all -inline -not -exact $launches $capture]
    if {[llength $others]} { return [list crossing "[join $others {, }] to $capture"] }
    if {[llength $launches]} { return {other "launched on the same tree"} }
    return {other "from input ports only"}
}

set kind_order {
    scan     "scan-in link"
    sram     "SRAM input"
    crossing "crossing between trees"
    other    "other"
}
foreach {kind label} $kind_order { set hold_count($kind) 0 }
set mixed 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![info exists class_of($name)] || $class_of($name) ne "hold"} continue
    set kinds {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach endpoint [endpoints [$output getNet]] {
            lappend kinds [endpoint_kind $endpoint]
        }
    }
    if {![llength $kinds]} { set kinds {{other "no load"}} }
    # A cell whose endpoints are of several kinds counts under the first in the table
    set chosen ""
    foreach {kind label} $kind_order {
        set match [lsearch -inline -index 0 $kinds $kind]
        if {$match ne ""} {
            set chosen $match
            break
        }
    }
    if {[llength [lsort -unique [lmap item $kinds { lindex $item 0 }]]] > 1} { incr mixed }
    lassign $chosen kind detail
    incr hold_count($kind)
    dict incr hold_detail($kind) $detail
}

say "Hold cells by kind of endpoint"
say [format "%-28s %8s" kind cells]
foreach {kind label} $kind_order {
    say [format "%-28s %8d" $label $hold_count($kind)]
    if {![info exists hold_detail($kind)]} continue
    set details [lsort -integer -decreasing -stride 2 -index 1 $hold_detail($kind)]
    foreach {detail cells} [lrange $details 0 15] {
        say [format "    %-48s %8d" $detail $cells]
    }
    if {[llength $details] > 16} {
        set rest [tcl::mathop::+ 0 {*}[lmap {detail cells} [lrange $details 16 end] { set cells }]]
        say [format "    %-48s %8d" "[expr {[llength $details] / 2 - 8}] more" $rest]
    }
}
say [format "%-28s %8d" "hold cells" $count(hold)]
say "$mixed hold cells reach endpoints of more than one kind"
say ""
say [format "run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close_report
