# Top hand-off views: one timing model for the corner in CORNER, and with the slow one the abstract and netlist

set level wcob
source flow/common.tcl

# Each corner is written in a session of its own, as for the partition.
# With several corners loaded, every model took the slow clock-to-output.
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
# The SRAMs have one typical view, which serves every corner under the constraints' wider derate
foreach macro {fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef build/wcob_link/views/wcob_link.lef
read_liberty build/wcob_link/views/wcob_link_$corner.lib

read_db $results/final.odb
read_spef $results/final.spef
set clock_tree_built 1
read_sdc constraints/wcob.views.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

file mkdir $results/views
write_timing_model -library_name wcob_$corner $results/views/wcob_$corner.lib
if {$corner eq "slow"} {
    write_verilog $results/views/wcob.v

    # abstract
    # The GPU joins the block's grid on M8 and M9, so the M8 straps become
    # supply pins beside the M9 ones. The special wires are then taken out of
    # this session's copy of the block, so that the abstract blocks the layers
    # up to M7 and leaves only the supply pins above.
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
                odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    write_abstract_lef -bloat_occupied_layers $results/views/wcob.lef
}
