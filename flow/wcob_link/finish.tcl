# Link partition finish: fill, checks, final database, netlist and parasitics

set level wcob_link
source flow/common.tcl
source flow/wcob_link/scenes.tcl

read_scene_libraries
read_db $results/5_eco.odb
read_scenes

# fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supply_pins
check_antennas -report_file $results/6_final.antenna.rpt

# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_def $results/final.def
write_verilog $results/6_final.v
foreach mode {func shift} {
    write_sdc -mode $mode $results/6_final.$mode.sdc
}

# timing on extracted wires
extract_to_spef $results/6_final.spef
read_scenes_again
report_scenes 6_final
report_clock_tree 6_final
report_gray_buses 6_final
report_thresholds 6_final
report_checks -path_delay max -scene func_slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $results/6_final.paths.txt
report_checks -path_delay min -scene func_fast -group_path_count 3 -digits 1 >> $results/6_final.paths.txt
set_mode shift
report_checks -path_delay min -scene shift_fast -group_path_count 3 -digits 1 >> $results/6_final.paths.txt
set_mode func
report_design_area > $results/6_final.area.txt
