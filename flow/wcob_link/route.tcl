# Link partition routing: global route, repair, detailed route, repair on extracted wires

set level wcob_link
source flow/common.tcl
source flow/wcob_link/scenes.tcl

read_scene_libraries
read_db $results/4_cts.odb
read_scenes

# global route
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/5_route.congestion.rpt
estimate_parasitics -global_routing
read_scenes_again
report_scenes 5_1_grt

# repair on global routes
repair_design_all
repair_timing -setup -setup_margin 10 -skip_size_down
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/5_route.congestion.rpt
estimate_parasitics -global_routing
report_scenes 5_2_grt

# detailed route
detailed_route -output_drc $results/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $results/5_route.antenna.rpt

# repair on extracted wires
# Port budgets are read again on the extracted tree, as sign-off reads them.
extract_to_spef $results/5_route.spef
read_scenes_again
repair_routed 5 $hold_margin

save_stage 5_route
