# Holds a placed level to its floorplan and scan targets
# Run in the layout tool from the project root. LEVEL is wcob_link or wcob,
# and LAYOUT an .odb of the flow or a DEF.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcob_link"}]
source flow/common.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$results/3_place.odb"}]

if {[file extension $layout] eq ".def"} {
    read_libraries
    if {$level eq "wcob"} { read_macro_views }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set die_centre [expr {($die_left + $die_right) / 2.0}]
set core [$block getCoreArea]
set failures 0
set tolerance 0.01

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc pass {text} {
    puts "ok   $text"
}

proc layer_number {name} {
    regsub {^M} $name {} number
    return $number
}

# utilization
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "wcob_link"} {
    set target [expr {100.0 * $plan(utilization)}]
    if {abs($utilization - $target) > 3.0} {
        fail [format "utilization %.1f %% is not within 3 points of %.0f %%" $utilization $target]
    } else {
        pass [format "utilization %.1f %%" $utilization]
    }
} else {
    pass [format "utilization %.1f %% of the core outside the macros" $utilization]
}

# pins
set top_layer [expr {$level eq "wcob_link" ? 6 : 7}]
set bad_layer 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set placed 1
            lassign [box_um $box] left bottom right top
            set x [expr {($left + $right) / 2.0}]
            set layer [[$box getTechLayer] getName]
            if {[layer_number $layer] > $top_layer} { incr bad_layer }
            set pins($name) [list $x $bottom $top $layer]
        }
    }
    if {!$placed} { fail "pin $name is not placed" }
}
if {$bad_layer} { fail "$bad_layer pins lie above M$top_layer" } else { pass "pins on M$top_layer or below" }

proc on_edge {name edge} {
    global pins die_top die_bottom tolerance
    lassign $pins($name) x bottom top
    if {$edge eq "north"} { return [expr {abs($top - $die_top) < $tolerance}] }
    return [expr {abs($bottom - $die_bottom) < $tolerance}]
}

proc check_side {names edge what} {
    global pins
    set wrong {}
    foreach name $names {
        if {![info exists pins($name)]} continue
        if {![on_edge $name $edge]} { lappend wrong $name }
    }
    if {[llength $wrong]} {
        fail "[llength $wrong] $what pins are not on the $edge edge, such as [lindex $wrong 0]"
    } else {
        pass "$what pins on the $edge edge"
    }
}

proc check_span {names left right what} {
    global pins
    set outside {}
    foreach name $names {
        if {![info exists pins($name)]} continue
        set x [lindex $pins($name) 0]
        if {$x < $left || $x > $right} { lappend outside $name }
    }
    if {[llength $outside]} {
        fail [format "%d %s pins lie outside %.2f to %.2f um, such as %s" [llength $outside] $what $left $right [lindex $outside 0]]
    } else {
        pass [format "%s pins within %.2f to %.2f um" $what $left $right]
    }
}

proc check_centre {name centre reach} {
    global pins
    if {![info exists pins($name)]} {
        fail "no pin $name"
        return
    }
    set x [lindex $pins($name) 0]
    if {abs($x - $centre) > $reach} {
        fail [format "%s stands at %.2f um, %.2f um from its centre %.2f um" $name $x [expr {abs($x - $centre)}] $centre]
    } else {
        pass [format "%s at %.2f um, centre %.2f um" $name $x $centre]
    }
}

set north {}
set south {}
foreach name [array names pins] {
    if {[regexp {rx_(data|valid|clk|rst)} $name]} { lappend north $name } else { lappend south $name }
}
check_side $north north lane
check_side $south south core-side
check_centre core_clk $die_centre 1.0

if {$level eq "wcob_link"} {
    set quarter [expr {($die_right - $die_left) / 4.0}]
    foreach lane {0 1 2 3} {
        set left [expr {$die_left + $lane * $quarter}]
        set right [expr {$left + $quarter}]
        check_span [lsearch -all -inline -regexp $north "^rx_\[a-z\]+${lane}(_n)?(\\\[|$)"] $left $right "lane $lane"
        check_centre rx_clk$lane [expr {($left + $right) / 2.0}] 1.0
    }
}

# partitions and SRAMs
proc gap_between {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {max($b_left - $a_right, $a_left - $b_right, $b_bottom - $a_top, $a_bottom - $b_top)}
}

if {$level eq "wcob"} {
    set partitions {}
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "wcob_link"} { lappend partitions $inst } else { lappend srams $inst }
    }
    if {[llength $partitions] != 4} { fail "[llength $partitions] partitions, not 4" }
    if {[llength $srams] != 8} { fail "[llength $srams] SRAMs, not 8" }

    # partitions in a row on the north edge, u_link0 to the west
    set order [lsort -real -index 1 [lmap inst $partitions { list $inst [lindex [box_um [$inst getBBox]] 0] }]]
    set previous ""
    set link 0
    set partition_bottom $die_top
    foreach item $order {
        set inst [lindex $item 0]
        set box [box_um [$inst getBBox]]
        lassign $box left bottom right top
        set partition_bottom [expr {min($partition_bottom, $bottom)}]
        if {[$inst getName] ne "u_link$link"} { fail "[$inst getName] stands where u_link$link belongs" }
        if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], not R0" }
        if {abs($top + $plan(port_rows) - [microns [$core yMax]]) > $tolerance} {
            fail "[$inst getName] does not stand right under the port buffer rows at the north edge of the core"
        }
        if {$previous ne ""} {
            set gap [gap_between $previous $box]
            if {$gap > $plan(channel) + $tolerance} { fail [format "u_link%d stands %.2f um from its neighbour" $link $gap] }
        }
        set lane_pins [lsearch -all -inline -glob $north "l${link}_*"]
        check_span $lane_pins $left $right "link $link lane"
        set previous $box
        incr link
    }
    pass "partitions checked in a row"

    # SRAMs in one row on the south edge, pin edges facing logic
    set sram_top 0.0
    set boxes {}
    foreach inst $macros { lappend boxes [box_um [$inst getBBox]] }
    foreach inst $srams {
        set name [$inst getName]
        set box [box_um [$inst getBBox]]
        lassign $box left bottom right top
        set sram_top [expr {max($sram_top, $top)}]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} { fail "$name is $orient, not R0 or MY" }
        if {$top > [microns [$core yMin]] + $plan(sram_height) + $tolerance} {
            fail "$name is not in the row along the south edge"
        }
        # fakeram pins are on the west edge of the master, so MY turns them east
        set facing [expr {$orient eq "MY" ? "east" : "west"}]
        set room 1e9
        foreach other $boxes {
            lassign $other o_left o_bottom o_right o_top
            if {$o_top <= $bottom || $o_bottom >= $top} continue
            if {$facing eq "east" && $o_left >= $right} { set room [expr {min($room, $o_left - $right)}] }
            if {$facing eq "west" && $o_right <= $left} { set room [expr {min($room, $left - $o_right)}] }
        }
        set edge [expr {$facing eq "east" ? [microns [$core xMax]] - $right : $left - [microns [$core xMin]]}]
        set room [expr {min($room, $edge)}]
        if {$room < 5.0} {
            fail [format "%s faces %s with its pins into %.2f um" $name $facing $room]
        } elseif {$room < 1e8 && $room > $plan(channel) + $tolerance && $room < 30.0} {
            fail [format "%s faces a channel of %.2f um, over %.0f um" $name $room $plan(channel)]
        }
    }
    pass "SRAMs checked for orientation and pin edges"
    set band [expr {$partition_bottom - $sram_top}]
    if {$band > $plan(channel) + $tolerance} {
        fail [format "the band between partitions and SRAMs is %.2f um" $band]
    } else {
        pass [format "band between partitions and SRAMs %.2f um" $band]
    }

    # macro legality
    set index 0
    foreach a $boxes {
        lassign $a left bottom right top
        if {$left < $die_left || $right > $die_right || $bottom < $die_bottom || $top > $die_top} {
            fail "[[lindex $macros $index] getName] leaves the die"
        }
        foreach b [lrange $boxes [expr {$index + 1}] end] {
            if {[gap_between $a $b] < 0} { fail "[[lindex $macros $index] getName] overlaps another macro" }
        }
        if {[[lindex $macros $index] getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "[[lindex $macros $index] getName] is not fixed"
        }
        incr index
    }
    pass "macros inside the die, apart and fixed"
}

# keep-outs
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] m_left m_bottom m_right m_top
        if {$right > $m_left - 1.0 && $left < $m_right + 1.0 && $top > $m_bottom - 0.5 && $bottom < $m_top + 0.5} {
            incr crowded
        }
    }
}
if {$crowded} { fail "$crowded cells stand within the halo of a macro" } else { pass "macro halos clear" }

# scan
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN} $master]} { incr plain }
    if {[regexp {^SDFH} $master]} { lappend scan_flops $inst }
}
if {$plain} { fail "$plain plain flops were not swapped for scan flops" } else { pass "[llength $scan_flops] scan flops, none left plain" }

# The driver behind buffers and inverters
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
            continue
        }
        return [list cell $inst]
    }
    return {}
}

set enable_wrong 0
foreach inst $scan_flops {
    set found [source_of [[$inst findITerm SE] getNet]]
    if {$found ne [list port scan_en]} { incr enable_wrong }
}
if {$enable_wrong} { fail "$enable_wrong scan flops do not take scan_en" } else { pass "every scan flop takes scan_en" }

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set found [source_of [$bterm getNet]]
    if {[lindex $found 0] ne "cell"} {
        if {$level eq "wcob" && $chain >= 8} continue
        fail "scan_out\[$chain\] is driven by no flop"
        continue
    }
    set inst [lindex $found 1]
    if {[[$inst getMaster] getName] eq "wcob_link"} continue
    if {[regexp {sync[^/]*\.stage1} [$inst getName]]} { fail "chain $chain ends on [$inst getName], a synchronizer's first stage" }
    set length 0
    while {1} {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            fail "chain $chain runs into [$inst getName], which is no scan flop"
            break
        }
        incr length
        set found [source_of [[$inst findITerm SI] getNet]]
        if {$found eq [list port "scan_in\[$chain\]"]} break
        if {[lindex $found 0] ne "cell" || $length > [llength $scan_flops]} {
            fail "chain $chain breaks after $length flops"
            break
        }
        set inst [lindex $found 1]
    }
    incr chained $length
    incr chains
}
if {$chained != [llength $scan_flops]} {
    fail "$chains chains hold $chained of [llength $scan_flops] scan flops"
} else {
    pass "$chains chains hold every scan flop"
}

# routing layers of the flow
set settings [read [open flow/$level/setup.tcl]]
if {![regexp -- {set_routing_layers -signal M([0-9])-M([0-9])} $settings -> lowest highest]} {
    fail "flow/$level/setup.tcl sets no signal routing layers"
} elseif {$highest > $top_layer} {
    fail "the flow routes signals up to M$highest"
} else {
    pass "signals routed on M$lowest to M$highest"
}
set supply_top [expr {$level eq "wcob_link" ? 6 : 9}]
set high 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [layer_number [[$wire getTechLayer] getName]] > $supply_top} { incr high }
        }
    }
}
if {$high} { fail "$high supply wires lie above M$supply_top" } else { pass "supply wires on M$supply_top or below" }

# supply pins
if {[catch { check_supply_pins } message]} { fail $message } else { pass "every supply pin on a supply net" }

if {$failures} {
    error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
