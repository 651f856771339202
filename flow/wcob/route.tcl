# Top routing: global route, repair on routed estimates, detailed route, fill

set level wcob
source flow/common.tcl
source flow/wcob/corners.tcl

read_corner_libraries
read_db $results/4_cts.odb
set ::clock_tree_built 1
source flow/wcob/setup.tcl
set_propagated_clock [all_clocks]

# global route
set_global_routing_layer_adjustment M2-M7 0.05
global_route -congestion_report_file $results/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage $results/5_route "global route"

# partition clock balance
# Repair and placement since the tree stage move the trunk and the register
# tree apart, and hold repair would pad the partitions' outputs for it. The
# balance is made again on these global routes, and the first ECO round
# trims it on extracted wires.
if {[balance_partition_clock {}] > 0} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match core_clk_delay* [$inst getName]] || [string match scan_clk_delay* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    detailed_placement
    global_route -congestion_report_file $results/5_route.congestion.rpt
    estimate_parasitics -global_routing
    report_stage $results/5_route "global route, balanced"
}

# repair on routed estimates
# The write paths from a link FIFO head to the SRAM group at the far end of
# the die are the longest in the top. Their repeaters are sized here, then
# the route is redone for the cells that repair added or moved.
repair_timing -setup -setup_margin 10
detailed_placement
global_route -congestion_report_file $results/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage $results/5_route "global route, repaired"

# detailed route
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 900}]
route_detail $results/5_route.drc.rpt $route_seconds

# fill
# Every row gap gets a filler, down to the half-site cells that the
# placement rules keep out of the logic. Each threshold's implant row needs
# fillers of its own threshold.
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

save_stage 5_route
