# Link partition clock trees, then setup and hold repair in both modes

set level wcob_link
source flow/common.tcl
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

# clock trees
# Each rx_clk and core_clk gets its own tree behind its clock mux
estimate_parasitics -placement
build_clock_trees -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -apply_ndr none
report_cts -out_file $results/4_cts.cts.txt
detailed_placement

# repair on the tree
estimate_parasitics -placement
read_scenes_again
repair_design_all
repair_timing -setup -setup_margin 15 -skip_size_down

# Hold is padded 6 ps beyond zero, because the top times the partition flat
# and reads hold 4 to 6 ps worse there
repair_timing -hold -hold_margin 6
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
