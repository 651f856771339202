# Scan flop swap and chain stitching by odb

# ASAP7's scan flops have only QN, like DFFHQN, so the swap keeps every
# register's polarity. Flops with an asynchronous reset have no scan twin and
# stay as they are.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size suffix
        set master [$db findMaster SDFHx${size}_$suffix]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $scan_enable
    }
    puts "scan: [llength $flops] flops swapped"
    return [llength $flops]
}

# The flop's output net, made if nothing reads the flop yet
proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

# Flops in a U through bands of rows: north through the west half of the
# group, then south through the east half, so that a chain starts and ends
# near the south edge, where the scan pins are
proc scan_order {insts band} {
    set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        if {$x < $middle} {
            lappend keyed [list 0 $row [expr {$row % 2 ? -$x : $x}] $inst]
        } else {
            lappend keyed [list 1 [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
        }
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    return [lmap item $sorted { lindex $item 3 }]
}

# A chain must not end on the first stage of a synchronizer, which the
# crossing check of sign-off rejects, so such a flop moves off the end.
proc scan_chain_tail {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp {sync[^/]*\.stage1} [[lindex $order $index] getName]]} break
    }
    if {$index != $last} {
        set tail [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $tail
    }
    return $order
}

# Stitch one chain from its scan_in bit to its scan_out bit
proc stitch_chain {chain insts} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
    }

    # drop the tie that held the output in the RTL
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        remove_unread_driver $tied
    }
    $output connect $previous
    puts "scan: chain $chain has [llength $insts] flops"
    return [concat $chain [lmap inst $insts { string map {\\ {}} [$inst getName] }]]
}

# One line a chain, its number and then its flops from scan_in to scan_out
proc write_chains {file chains} {
    set out [open $file w]
    foreach chain $chains {
        puts $out [join $chain " "]
    }
    close $out
}

# Remove a net that nothing reads any more, with the cells that drove only it
proc remove_unread_driver {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_unread_driver $input }
    }
}

# Flops in strips of equal size, west to east
proc scan_strips {flops count} {
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set share [expr {int(ceil([llength $by_x] / double($count)))}]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        lappend strips [lrange $by_x [expr {$strip * $share}] [expr {($strip + 1) * $share - 1}]]
    }
    return $strips
}

# Scan flops by the clock that reaches them in functional mode
proc scan_flops_by_clock {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        set clocks [get_property [get_pins [escape_name [$inst getName]]/CLK] clocks]
        set name [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "none"}]
        dict lappend groups $name $inst
    }
    return $groups
}

# chains again on the built tree
# At placement the chains follow position only, so neighbouring flops often
# hang on leaves up to 30 ps apart and most links need hold delay. Once the
# tree stands, each chain visits its leaves from the latest-clocked to the
# earliest and the flops of one leaf by position, so that a link only ever
# captures on an earlier or equal clock than it launches on.

# Flops of each chain, from a list written by write_chains
proc read_chains {file {only {}}} {
    set block [ord::get_db_block]
    set chains {}
    foreach line [split [string trim [read [set channel [open $file]]]][close $channel] "\n"] {
        if {[llength $only] && [lindex $line 0] ni $only} continue
        set insts {}
        foreach name [lrange $line 1 end] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan: chain [lindex $line 0] names $name, which is not in the layout" }
            lappend insts $inst
        }
        dict set chains [lindex $line 0] $insts
    }
    return $chains
}

proc clock_leaf {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "scan: [$inst getName] has no clock driver"
}

proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan: no clock arrival at $pin in scene $scene"
    }
    expr {($early + $late) / 2.0}
}

# Flops grouped by leaf, leaves in order of their x position
proc leaf_groups {insts} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [clock_leaf $inst] $inst
    }
    set keyed {}
    dict for {leaf members} $groups {
        set x [tcl::mathop::+ {*}[lmap inst $members { lindex [$inst getLocation] 0 }]]
        lappend keyed [list [expr {$x / [llength $members]}] $leaf $members]
    }
    return [lmap item [lsort -real -index 0 $keyed] { lrange $item 1 2 }]
}

# Leaf groups cut west to east into chains of nearly equal length
proc cut_groups {groups count} {
    set total [tcl::mathop::+ {*}[lmap group $groups { llength [lindex $group 1] }]]
    set cuts {}
    set current {}
    set filled 0
    foreach group $groups {
        set size [llength [lindex $group 1]]
        set target [expr {double($total) * ([llength $cuts] + 1) / $count}]
        if {[llength $current] && [llength $cuts] < $count - 1
            && abs($filled + $size - $target) > abs($filled - $target)} {
            lappend cuts $current
            set current {}
        }
        lappend current $group
        incr filled $size
    }
    lappend cuts $current
    return $cuts
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return "[escape_name [$inst getName]]/[[$iterm getMTerm] getName]" }
    }
}

# One chain's flops: leaves latest first, each leaf's flops by position
proc leaf_order {groups scene} {
    set keyed {}
    foreach group $groups {
        lassign $group leaf members
        lappend keyed [list [pin_arrival [output_pin $leaf] $scene] $members]
    }
    set order {}
    foreach item [lsort -real -decreasing -index 0 $keyed] {
        set order [concat $order [scan_order [lindex $item 1] 1.0]]
    }
    return $order
}

# The net that feeds a chain and the pin that takes its end, read before
# any chain changes. Repair may have put buffers between the last flop and
# the chain's output buffer, and some of them also drive logic. The walk back
# from scan_out stops at the first net with another load, so that only the
# scan path moves to the new last flop.
proc chain_ends {chain old} {
    set block [ord::get_db_block]
    set input [[[lindex $old 0] findITerm SI] getNet]
    set last [lindex $old end]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tap ""
    while {1} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq $last || $loads > 1} break
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "scan: the end of chain $chain does not lead back to [$last getName]"
        }
        set tap [$driver findITerm A]
        set net [$tap getNet]
    }
    if {$tap eq ""} { error "scan: the end of chain $chain has no output buffer" }
    return [list $input $tap]
}

# Stitch a chain again between the nets that fed and took it
proc restitch_chain {chain ends new} {
    lassign $ends input tap
    set previous $input
    foreach inst $new {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
    }
    $tap connect $previous
    puts "scan: chain $chain stitched again with [llength $new] flops"
    return [concat $chain [lmap inst $new { string map {\\ {}} [$inst getName] }]]
}

# Nets that lost their last load to the new chains, with the buffers that
# only they fed
proc remove_unread_scan_nets {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[catch {$net getName}] || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        odb::dbNet_destroy $net
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend nets [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
        }
    }
    puts "scan: $removed buffers on the old chains removed"
}
