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
# The band and the M6 over the SRAMs carry every horizontal wire between the
# SRAM groups and the commit area, and the strip has fewer tracks across
# the group edges than nets (about 2,900 against 4,000). The route is
# allowed to end with overflow, so that detailed routing shows where the
# floorplan runs short instead of stopping here.
set_global_routing_layer_adjustment M2-M7 0.05
global_route -congestion_report_file $results/5_route.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage $results/5_route "global route"

# No repair on these estimates. With the overflow, many nets take long
# detours that detailed routing will not keep, and repair_design buffered
# them into paths of over 3 ns. Timing is repaired on extracted wires in
# the ECO stage instead.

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
