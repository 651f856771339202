# Link partition clock trees, then setup and hold repair in both modes

set level wcob_link
source flow/common.tcl
source flow/scan.tcl
source flow/wcob_link/scenes.tcl

read_scene_libraries
read_db $results/3_place.odb
read_scenes

# port buffers
# Sign-off wants a buffer between each switching port and the logic, and the
# last flop of a chain drives its scan_out pin and logic alike. The clock pins
# are left to the tree builder.
buffer_ports
detailed_placement

# clock roots
# Left to the tree builder, each functional clock pin got two buffers ahead
# of a clock mux that placement had put far from the pin, about 50 ps of
# the core tree's latency. Each pin now gets one buffer beside it, the mux
# goes next to that buffer, and the pin nets stay out of the tree builder.
set block [ord::get_db_block]
set core [$block getCoreArea]
set skip {}
foreach name {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$name eq "core_clk" ? [microns [$core yMin]] + 0.27 : [microns [$core yMax]] - 0.27}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
        -buffer_name ${name}_port -net_name ${name}_port
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set mux [$iterm getInst]
        $mux setLocation [expr {round(($x + 1.0) * [$block getDbUnitsPerMicron])}] [lindex [$buffer getLocation] 1]
        $mux setPlacementStatus PLACED
    }
    lappend skip $name [$output getName]
}
detailed_placement

# clock trees
# Each rx_clk and core_clk gets its own tree behind its clock mux
set_cts_config -skip_nets $skip
estimate_parasitics -placement
build_clock_trees -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -apply_ndr none
report_cts -out_file $results/4_cts.cts.txt
detailed_placement

estimate_parasitics -placement
read_scenes_again

# scan chains by clock leaf
set old [read_chains $results/3_place.chains]
set ends {}
dict for {chain insts} $old {
    dict set ends $chain [chain_ends $chain $insts]
}
set stale [lmap inst [concat {*}[dict values $old]] { [$inst findITerm SI] getNet }]
set chains {}
foreach lane {0 1 2 3} {
    set order [scan_chain_tail [leaf_order [leaf_groups [dict get $old $lane]] shift_fast]]
    lappend chains [restitch_chain $lane [dict get $ends $lane] $order]
}
set core [concat {*}[lmap chain {4 5 6 7} { dict get $old $chain }]]
set chain 4
foreach groups [cut_groups [leaf_groups $core] 4] {
    set order [scan_chain_tail [leaf_order $groups shift_fast]]
    lappend chains [restitch_chain $chain [dict get $ends $chain] $order]
    incr chain
}
remove_unread_scan_nets $stale
write_chains $results/4_cts.chains $chains
estimate_parasitics -placement

# repair on the tree
repair_design_all
repair_timing -setup -setup_margin 15 -skip_size_down
repair_hold $hold_margin
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_scenes 4_cts
report_clock_skew -digits 1 > $results/4_cts.skew.txt
report_clock_latency -digits 1 > $results/4_cts.latency.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/4_cts.paths.txt
report_checks -path_delay min -scene func_fast -group_path_count 3 -digits 1 >> $results/4_cts.paths.txt
report_design_area > $results/4_cts.area.txt

save_stage 4_cts
