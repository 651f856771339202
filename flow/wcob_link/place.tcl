# Link partition placement: global, scan stitch, repair, legalization

set level wcob_link
source flow/common.tcl
source flow/scan.tcl

read_libraries
read_db $results/2_floorplan.odb
source flow/wcob_link/setup.tcl

global_placement -timing_driven -density 0.62

# scan chains
# Lane flops form one chain per lane, so no chain crosses between clock
# trees. The core flops fill the other four chains by position, west to east.
set groups [scan_flops_by_clock]
set chains {}
foreach lane {0 1 2 3} {
    lappend chains [stitch_chain $lane [scan_chain_tail [scan_order [dict get $groups rx_clk$lane] 5.0]]]
}
set core {}
dict for {clock flops} $groups {
    if {![string match rx_clk* $clock]} { set core [concat $core $flops] }
}
set chain 4
foreach strip [scan_strips $core 4] {
    lappend chains [stitch_chain $chain [scan_chain_tail [scan_order $strip 5.0]]]
    incr chain
}
write_chains $results/3_place.chains $chains

# repair and legalize
estimate_parasitics -placement
repair_design_all
repair_timing -setup -setup_margin 20 -skip_size_down
detailed_placement
check_placement -verbose
check_supply_pins

# timing at the slow corner on estimated wires
estimate_parasitics -placement
report_clock_slack $results/3_place.slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/3_place.paths.txt
report_design_area > $results/3_place.area.txt

write_verilog $results/3_place.v
save_stage 3_place
