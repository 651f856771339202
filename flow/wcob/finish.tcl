# Top hand-off: final database, netlist, parasitics and reports

set level wcob
source flow/common.tcl
source flow/wcob/corners.tcl

read_corner_libraries
read_db $results/6_eco.odb
set ::clock_tree_built 1
source flow/wcob/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# Netlist names
# A netlist may not give a cell and a wire one name, and a backslash before
# an underscore escapes nothing and stops the SPEF reader. The clock tree
# stage now makes neither, and this keeps older databases legal too.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_out
    }
}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string first "\\_" [$object getName]] >= 0} {
        $object rename [string map {"\\_" _} [$object getName]]
    }
}

# database and netlist before extraction, which drops the router's patches
write_def $results/final.def
write_db $results/final.odb
write_verilog $results/final.v

# parasitics and timing
# The plain extraction refuses a layout with shorts, which the overfull
# route still has, so the timer takes the tolerant extraction and no SPEF
# is written.
extract_for_timing
report_stage $results/final "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final.limits.txt
report_checks -path_delay max -scene slow -group_path_count 5 -digits 1 > $results/final.setup.txt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 > $results/final.hold.txt
report_design_area > $results/final.area.txt
