# Synthesis of one level: top, output folder, constraints, then the RTL files
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries, slow corner
# LVT comes first and sets the units. The flops of the other thresholds are
# barred below, so every flop is LVT.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
if {$top eq "wcob"} {
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells
# DFFHQx4 has no scan twin and the scan flops are swapped in after the floorplan, so flops map to DFFHQN
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFF*_R DFF*_SL DHL*_R DHL*_SL DLL*_R DLL*_SL}

# registers as written, for the register check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
if {$top eq "wcob"} {
    read_rtl -top $top -blackbox wcob_link $sources
} else {
    read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
report_self_check > $out/synth_check.txt
