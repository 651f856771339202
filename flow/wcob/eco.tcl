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
# The tree builder leaves a few registers a level deeper than the rest, on a
# leaf that drives a long wire to them (600 ps at the slow corner against a
# mean of 552, over the 595 ps insertion limit). Each register more than
# 25 ps behind the mean moves to the nearest leaf of the same tree that
# reaches its own registers within 10 ps of the mean. The tree builder names
# a leaf after its root net, so the name tells the tree, and a leaf behind
# another clock gate never takes the register.
set mean [mean_clock_arrival core_clk slow]
set leaves {}
set late {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set arrivals {}
    foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set time [clock_arrival [escape_name [[$sink getInst] getName]]/[[$sink getMTerm] getName] slow]
        lappend arrivals $time
        if {$time > $mean + 25.0} { lappend late [list $sink $time] }
    }
    if {[llength $arrivals] && abs([tcl::mathfunc::max {*}$arrivals] - $mean) < 10.0} {
        regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> root
        dict lappend leaves $root $output
    }
}
foreach item $late {
    lassign $item sink time
    lassign [pin_centre $sink] x y
    foreach driver [[$sink getNet] getITerms] {
        if {[$driver isOutputSignal]} { regexp {^clkbuf_leaf_[0-9]+_(.*)$} [[$driver getInst] getName] -> root }
    }
    set best ""
    foreach output [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}] {
        lassign [pin_centre $output] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set target $output
        }
    }
    if {$best eq ""} continue
    set old [$sink getNet]
    $sink disconnect
    $sink connect [$target getNet]
    foreach net [list $old [$target getNet]] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts [format "late sink: %s/%s at %.1f ps moves to %s, %.1f um away" [[$sink getInst] getName] \
        [[$sink getMTerm] getName] $time [[$target getInst] getName] $best]
}

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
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
