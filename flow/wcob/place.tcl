# Top placement: global, scan stitch, repair, legalization

set level wcob
source flow/common.tcl
source flow/scan.tcl

read_libraries
read_macro_views
read_db $results/2_floorplan.odb
source flow/wcob/setup.tcl

global_placement -timing_driven -density 0.6

# scan chains
# All of the top's own flops are on core_clk, so its eight chains are
# simply eight strips of the die, west to east. The layout tool times the
# chain wires in functional mode too, so each chain's pins are moved under
# the middle of its strip before it is stitched.
set flops {}
dict for {clock insts} [scan_flops_by_clock] {
    set flops [concat $flops $insts]
}
set chains {}
set chain 0
foreach strip [scan_strips $flops 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $strip { microns [lindex [$inst getLocation] 0] }]] / [llength $strip]}]
    place_pin -pin_name scan_in\[$chain\] -layer M7 -location [list [expr {$x - 0.32}] 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M7 -location [list [expr {$x + 0.32}] 0] -force_to_die_boundary
    lappend chains [stitch_chain $chain [scan_chain_tail [scan_order $strip 5.0]]]
    incr chain
}

# The partitions' chains pass straight through, so the top's list holds
# them too, as chains 8 to 39 under each partition's name
set partition_chains [split [string trim [read [open build/wcob_link/3_place.chains]]] "\n"]
foreach link {0 1 2 3} {
    foreach line $partition_chains {
        set flops [lmap flop [lrange $line 1 end] { string cat u_link$link/ $flop }]
        lappend chains [concat [expr {8 + 8 * $link + [lindex $line 0]}] $flops]
    }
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
