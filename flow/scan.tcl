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
