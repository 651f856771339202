# Link partition ECO on the routed database: the last setup and hold misses

set level wcob_link
source flow/common.tcl
source flow/wcob_link/scenes.tcl

read_scene_libraries
read_db $results/5_route.odb
read_scenes

extract_to_spef $results/5_eco.spef
read_scenes_again
report_scenes 5_eco_before

# repair
# The round runs only where an end misses 5 ps of setup or the hold margin,
# so a clean route passes through unchanged.
if {[worst_scene_slack max] < 5 || [worst_scene_slack min] < $hold_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 5 -skip_size_down
    repair_hold $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/5_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
    check_placement -verbose
    extract_to_spef $results/5_eco.spef
}

save_stage 5_eco
report_scenes 5_eco
