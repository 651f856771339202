# Link partition hand-off views: abstract and one timing model for the corner in CORNER

set level wcob_link
source flow/common.tcl

# Each corner is written in a session of its own. With several corners loaded,
# every model took the slow clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set clock_tree_built 1
read_sdc constraints/wcob_link.views.sdc
set_propagated_clock [all_clocks]

file mkdir $results/views
write_timing_model -library_name wcob_link $results/views/wcob_link_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/wcob_link.lef
    write_verilog $results/views/wcob_link.v
    write_sdc $results/views/wcob_link.sdc
}
