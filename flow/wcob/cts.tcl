# Top clock trees: core_clk register tree, partition trunks, SRAM clocks, then repair

set level wcob
source flow/common.tcl
source flow/scan.tcl
source flow/wcob/corners.tcl

read_corner_libraries
read_db $results/3_place.odb
source flow/wcob/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set die_width [microns [[$block getDieArea] xMax]]
set centre [expr {$die_width / 2.0}]
set_wire_rc -clock -layer M5

proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# port buffers
# Sign-off wants a buffer between each switching port and the logic. The
# lane ports' buffers legalize into the rows above the partitions. Clock
# ports are left out by buffer_ports, so the lane clocks and core_clk get
# theirs by hand, each right beside its pin.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(l[0-3]_rx_clk[0-3]|core_clk)$} $name]} continue
    lassign [pin_centre [lindex [$bterm getBPins] 0]] x y
    set y [expr {$name eq "core_clk" ? $core_bottom + 0.27 : [microns [$core yMax]] - 0.27}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -location [list $x $y] -buffer_name ${name}_port -net_name ${name}_port
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    lappend port_buffers [[$buffer findITerm Y] getNet]
}
detailed_placement

# clock root
# Synthesis made the scan clock select of wcob_clock_mux one gate. As the
# driver of the SRAM clock pins it was held in an SRAM channel's region,
# far from the core_clk pin. It leaves the region and goes next to the pin,
# so that both trees start at the south centre.
set partitions [lmap link {0 1 2 3} { $block findInst u_link$link }]
set root_net [[[lindex $partitions 0] findITerm core_clk] getNet]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set clock_mux [$iterm getInst] }
}
if {[$clock_mux getGroup] ne "NULL"} {
    [$clock_mux getGroup] removeInst $clock_mux
}
lassign [pin_centre [lindex [[$block findBTerm core_clk] getBPins] 0]] pin_x
place_at $clock_mux [expr {$pin_x - 1.0}] [expr {$core_bottom + 1.08}]

# SRAM and partition clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocked the
# SRAMs well before the registers around them. They come back on register
# leaves once the tree stands. The partitions get their own trunk.
set srams {}
foreach iterm [$root_net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        lappend srams $iterm
    }
}
foreach iterm $srams { $iterm disconnect }
foreach partition $partitions { [$partition findITerm core_clk] disconnect }

# register tree
# Only the muxed clock gets a tree. The core_clk pin net is left out so that
# the gate's two core_clk inputs are not balanced against each other, and
# the lane clocks run straight from their pins into the partitions.
set skip [list [[$block findBTerm core_clk] getNet]]
foreach bterm [$block getBTerms] {
    if {[string match {l[0-3]_rx_clk[0-3]} [$bterm getName]]} { lappend skip [$bterm getNet] }
}
lappend skip {*}$port_buffers
set_cts_config -skip_nets [lmap net $skip { $net getName }]
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# SRAM channels
# The routes into the 12 um logic channels between SRAMs are longer than the
# tree builder's estimates. In the layout of commit ac6af92 a BUFx4f leaf in
# bank 2's channel hung at the far end of a BUFx6f branch that spanned 68 um,
# took a 163 ps slew at sign-off and clocked its 14 registers 30 ps after any
# other sink. In trials the builder also stacked its delay buffers for far
# sinks in a channel's mouth, and those sinks came 70 ps after the mean. Hard
# blockages over the channels keep every tree buffer out of them, so leaves
# stand at the channel ends and in the logic beside the SRAMs.
set channels {}
set sram_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
    expr {[string match fakeram* [[$inst getMaster] getName]] ? [box_um [$inst getBBox]] : [continue]}
}]]
foreach west [lrange $sram_boxes 0 end-1] east [lrange $sram_boxes 1 end] {
    lassign $west -> west_bottom west_right west_top
    lassign $east east_left east_bottom -> east_top
    if {$east_left - $west_right > 1.0 && $east_left - $west_right < 20.0} {
        set bottom [expr {min($west_bottom, $east_bottom)}]
        set top [expr {max($west_top, $east_top)}]
        lappend channels [odb::dbBlockage_create $block [expr {round($west_right * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($east_left * $dbu)}] [expr {round($top * $dbu)}]]
    }
}
puts "clock tree: [llength $channels] SRAM channels blocked"

# The tree step of the hooks bounds skew, as at the partition
build_clock_trees -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L
foreach blockage $channels { odb::dbBlockage_destroy $blockage }

# clock gates' scan enables
# The tree builder moves clock gates towards their registers, 110 um in one
# trial, away from the scan_en leaf that placement planned for them, and
# sign-off read 323 ps of slew at three such enables. Each gate's enable
# moves to the nearest leaf of the scan_en tree.
set scan_en_leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_en_tree_0_[0-9]+$} [$inst getName]]} {
        lappend scan_en_leaves [concat [list [[$inst findITerm Y] getNet]] [pin_centre [$inst findITerm Y]]]
    }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {![string match scan_en_tree_0_* [[$pin getNet] getName]]} continue
    lassign [pin_centre $pin] x y
    set best ""
    foreach leaf $scan_en_leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    if {$best ne [$pin getNet]} {
        puts [format "clock gate: %s takes scan enable from %s, %.1f um away" [$inst getName] [$best getName] $nearest]
        set old [$pin getNet]
        $old setDoNotTouch 0
        $best setDoNotTouch 0
        $pin connect $best
        $old setDoNotTouch 1
        $best setDoNotTouch 1
    }
}

# partition trunks
# One trunk a clock runs north from the south centre into the band under the
# partitions, then east and west to one hub for each pair of partitions. A
# hub stands midway between the core_clk pins of its pair, so the four
# pins are reached over matched branches. scan_clk gets the same trunk,
# beside the first, so that shift mode sees the same balance.
set band_y [expr {$core_bottom + $plan(sram_height) + $plan(channel) / 2.0}]
set pin_xs [lmap partition $partitions { lindex [pin_centre [$partition findITerm core_clk]] 0 }]
set west_hub [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
set east_hub [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0}]

# A netlist may not give a cell and a wire one name, so the output nets are
# named after the buffers with a suffix
proc trunk_buffer {name x y input {master BUFx12f_ASAP7_75t_L}} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_at $inst $x $y
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$inst findITerm Y] connect $net
    return $net
}

proc build_trunk {prefix source x y} {
    global band_y west_hub east_hub partitions
    set north [trunk_buffer ${prefix}_root $x $y $source]
    set band [trunk_buffer ${prefix}_centre $x $band_y $north BUFx16f_ASAP7_75t_L]
    set west [trunk_buffer ${prefix}_west $west_hub $band_y $band]
    set east [trunk_buffer ${prefix}_east $east_hub $band_y $band]
    foreach partition $partitions net [list $west $west $east $east] {
        [$partition findITerm $prefix] connect $net
    }
}

set clock_root [[$clock_mux findITerm Y] getNet]
build_trunk core_clk $clock_root $pin_x [expr {$core_bottom + 2.16}]

# scan_clk trunk
# The buffers that placement put on scan_clk come off. One buffer by the pin
# feeds the clock mux and a trunk like that of core_clk.
set scan_port [[$block findBTerm scan_clk] getNet]
set scan_loads {}
set queue [list $scan_port]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
        } else {
            lappend scan_loads $iterm
        }
    }
    if {$net ne $scan_port} { odb::dbNet_destroy $net }
}
lassign [pin_centre [lindex [[$block findBTerm scan_clk] getBPins] 0]] scan_pin_x
# The pin stands some 220 um east of the clock mux. A second buffer beside
# the mux drives both its scan inputs and the trunk, so that the long wire
# ends in one place. Fed over that wire directly, the mux's two scan_clk
# inputs took the slow edge 97 and 172 ps apart at FF, and shift mode
# launched from one and captured on the other.
set scan_feed [trunk_buffer scan_clk_feed $scan_pin_x [expr {$core_bottom + 1.08}] $scan_port]
set scan_split [trunk_buffer scan_clk_split [expr {$pin_x - 1.0}] [expr {$core_bottom + 2.16}] $scan_feed]
foreach iterm $scan_loads {
    if {[[$iterm getInst] getMaster] ne [[lindex $partitions 0] getMaster]} { $iterm connect $scan_split }
}
build_trunk scan_clk $scan_split [expr {$pin_x + 1.5}] [expr {$core_bottom + 2.16}]
detailed_placement

# trunk balance
# Placement estimates read the long trunk about 60 ps slower than its
# routes, so the balance is made on global routes. The rest of the stage
# goes back to placement estimates, and the routing stage balances again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
global_route
estimate_parasitics -global_routing
balance_partition_clock {}
detailed_placement
estimate_parasitics -placement

# The trunks are finished by hand, so later repairs must leave them alone
foreach inst [$block getInsts] {
    if {[regexp {^(core|scan)_clk_} [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}

# SRAM clocks on register leaves
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net above the nearest leaf of the ungated register tree, so the SRAM is
# clocked with the registers around it and its pin wire stays short.
set leaves {}
set queue [list $clock_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && ![string match *_clk_* [$inst getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
}
foreach iterm $srams {
    lassign [pin_centre $iterm] x y
    set best ""
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [pin_centre $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set leaf $driver
            }
        }
    }
    set name [[$iterm getInst] getName]
    set feed [[[$leaf getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] [string map {\\ {} . _ [ _ ] _} $name]_clock]
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.5 : -3.0}]
    place_at $buffer [expr {$x + $side}] $y
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "sram clock: %s beside %s, fed from %s" $name [[$leaf getInst] getName] [$feed getName]]
}
detailed_placement
global_connect

# A meta SRAM that stands far from every leaf still comes late, so its
# buffer moves up the tree, one level at a time, while that brings it
# nearer the registers' mean.
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
foreach iterm $srams {
    set name [[$iterm getInst] getName]
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { set buffer [$driver getInst] }
    }
    set late [expr {[clock_arrival [escape_name $name]/clk slow] - $mean}]
    while {$late > 15.0} {
        set feed [[$buffer findITerm A] getNet]
        set upper ""
        foreach driver [$feed getITerms] {
            if {[$driver isOutputSignal] && [string match clkbuf* [[$driver getInst] getName]]} {
                set upper [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$upper eq ""} break
        [$buffer findITerm A] connect $upper
        estimate_parasitics -placement
        set now [expr {[clock_arrival [escape_name $name]/clk slow] - $mean}]
        if {abs($now) >= abs($late)} {
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            break
        }
        set late $now
    }
    puts [format "sram clock: %s %+.1f ps from the registers' mean" $name $late]
}

# port budgets on the built tree
read_sdc constraints/wcob.func.sdc
estimate_parasitics -placement

# scan chains by clock leaf
# The top's eight chains are cut again west to east, now at leaf borders,
# and the partitions' chains follow their own lists.
set old [read_chains $results/3_place.chains {0 1 2 3 4 5 6 7}]
set ends {}
dict for {chain insts} $old {
    dict set ends $chain [chain_ends $chain $insts]
}
set stale [lmap inst [concat {*}[dict values $old]] { [$inst findITerm SI] getNet }]
set chains {}
set chain 0
foreach groups [cut_groups [leaf_groups [concat {*}[dict values $old]]] 8] {
    set order [scan_chain_tail [leaf_order $groups fast]]
    lappend chains [restitch_chain $chain [dict get $ends $chain] $order]
    incr chain
}
remove_unread_scan_nets $stale
set partition_chains [split [string trim [read [set channel [open build/wcob_link/4_cts.chains]]]][close $channel] "\n"]
foreach link {0 1 2 3} {
    foreach line $partition_chains {
        set flops [lmap flop [lrange $line 1 end] { string cat u_link$link/ $flop }]
        lappend chains [concat [expr {8 + 8 * $link + [lindex $line 0]}] $flops]
    }
}
write_chains $results/4_cts.chains $chains
estimate_parasitics -placement
report_stage $results/4_cts "before repair"

# repair
repair_design_all
repair_timing -setup -setup_margin 10
repair_hold $hold_margin
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage $results/4_cts "after repair"
write_verilog $results/4_cts.v
save_stage 4_cts
