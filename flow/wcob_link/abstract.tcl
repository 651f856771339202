# Link partition views for placing the top: abstract LEF and a timing model at the slow corner

set level wcob_link
source flow/common.tcl

read_libraries
read_db $results/3_place.odb
set no_port_driver 1
source flow/wcob_link/setup.tcl
estimate_parasitics -placement

write_timing_model -library_name wcob_link $results/3_place_slow.lib
write_abstract_lef -bloat_occupied_layers $results/3_place.lef
