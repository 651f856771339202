# Netlist and parasitics of one level's layout, for the timing reports

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcob_link"}]
source scripts/report_common.tcl

set layout [level_layout $level]
set stage [layout_stage $layout]

read_cell_liberty slow
if {$level eq "wcob"} {
    read_sram_liberty
    read_liberty [partition_model slow]
}
read_layout $level $layout
read_constraints constraints/$level.func.sdc [list $stage]
source $platform/setRC.tcl

set spef $scratch/$level.spef
if {$stage eq "routed"} {
    set rules $platform/rcx_patterns.rules
    set origin "extracted from the routed wires with the platform's rcx_patterns.rules"
    # Extraction refuses a layout with shorts or opens. ALLOW_ROUTE_FAULTS=1
    # extracts it all the same, for a first look while routing is unfinished.
    if {[catch { extract_parasitics -ext_model_file $rules } message]} {
        if {![info exists ::env(ALLOW_ROUTE_FAULTS)] || !$::env(ALLOW_ROUTE_FAULTS)} { error $message }
        extract_parasitics -ext_model_file $rules -allow_connection_faults
        append origin ", with the shorts and opens of the unfinished route let through ($message), so only an estimate"
    }
    write_spef $spef
} else {
    estimate_parasitics -placement -spef_file $spef
    set origin "estimated from the placement, as the layout has no routes yet"
}
write_verilog $scratch/$level.v

set record [open $scratch/$level.origin w]
puts $record "$layout [file mtime $layout]"
puts $record $origin
close $record
puts "parasitics of $level: $origin ($layout)"
