# Top ECO on the routed database, first round: repair on extracted wires, then an incremental route

set level wcob
source flow/common.tcl
source flow/wcob/corners.tcl

read_corner_libraries
read_db $results/5_route.odb
set ::clock_tree_built 1
source flow/wcob/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# timing on extracted wires
extract_for_timing
report_stage $results/6_repair "routed"

# repair
# Unchanged cells are locked, so that only new and resized cells move.
remove_fillers
set moved {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
global_route -start_incremental

# partition clock balance
# Routing moves the top's registers and the trunks apart by tens of ps, so
# the balance of the tree stage is made again on extracted wires. Nets
# whose pins change lose their wires and are routed again.
set block [ord::get_db_block]
set trunk_nets [lmap prefix {core_clk scan_clk} { [[$block findInst ${prefix}_root] findITerm Y] getNet }]
lappend trunk_nets [[[$block findInst core_clk_root] findITerm A] getNet]
if {[balance_partition_clock {}] > 0} {
    foreach net $trunk_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# late clock sinks
# The tree builder leaves a few registers on a leaf of their own, a level
# below the rest of their branch and at the end of a long wire (600 ps at
# the slow corner against a mean of 552, over the 595 ps insertion limit).
# Such a register takes its leaf's input net instead, which keeps it on its
# own clock tree, and a leaf left without a load goes. A leaf with more
# than two registers is a branch of its own and stays.
set mean [mean_clock_arrival core_clk slow]
set late {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $sinks] > 2} continue
    foreach sink $sinks {
        set time [clock_arrival [escape_name [[$sink getInst] getName]]/[[$sink getMTerm] getName] slow]
        if {$time > $mean + 25.0} { lappend late [list $inst $sink $time] }
    }
}
foreach item $late {
    lassign $item leaf sink time
    set input [[$leaf findITerm A] getNet]
    set output [$sink getNet]
    $sink disconnect
    $sink connect $input
    puts [format "late sink: %s/%s at %.1f ps moves from %s to its input net %s" [[$sink getInst] getName] \
        [[$sink getMTerm] getName] $time [$leaf getName] [$input getName]]
    if {[llength [$output getITerms]] == 1} {
        set moved [lsearch -all -inline -not -exact $moved $leaf]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $output
    } elseif {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
}

# Setup is repaired to 30 ps on these extracted wires. Sign-off's parasitics
# read the top's worst path 16 ps better than the flow's extraction on a
# trial layout, and the release's figure of +41.2 ps is the floor.
repair_timing -setup -setup_margin 30

repair_hold $hold_margin
pad_partition_inputs $partition_input_margin {{} fast}
detailed_placement
foreach inst $moved {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect
global_route -end_incremental

# route the touched nets
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 600}]
route_detail $results/6_repair.drc.rpt $route_seconds
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

extract_for_timing
report_stage $results/6_repair "after the ECO"
save_stage 6_repair
