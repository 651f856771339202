# Static drop of the top's grid from the layout tool's own solver, for comparing grids
# Macros draw the specification's power (12 mW a data SRAM, 5 mW a meta
# SRAM) and each partition the power of its own sign-off run (5.8 mW). The
# top's standard cells are left out, so the figures show what the grid does
# with the macros' current, not sign-off's drop. Sources are the feed points
# of signoff/wcob.toml.

set level wcob
source flow/common.tcl
read_libraries
read_macro_views
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/wcob/2_floorplan.odb"}]
read_db $layout
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set powers {fakeram7_256x256 0.012 fakeram_256x64 0.005 wcob_link 0.0058}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $powers $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $master]
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}

# feed points from the sign-off configuration
set text [read [set channel [open signoff/wcob.toml]]][close $channel]
set report [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/wcob/grid_drop.rpt"}]
set out [open $report w]
puts $out "Static drop of the grid with macro current only, layout $layout"
foreach {net volts} {VDD 0.7 VSS 0.0} {
    set start [string first "\n$net = \[" $text]
    if {$start < 0} { error "no sources for $net" }
    set list [string range $text $start [string first "\n\]" $text $start]]
    set sources build/wcob/grid_drop_$net.vsrc
    set file [open $sources w]
    set count 0
    foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
        puts $file "$x, $y, 1.0, $volts"
        incr count
    }
    close $file
    if {!$count} { error "no sources for $net" }
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $sources -voltage_file build/wcob/grid_drop_$net.csv
    set worst {}
    set lines [split [read [set file [open build/wcob/grid_drop_$net.csv]]][close $file] \n]
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] inst pin layer x y voltage
        if {$voltage eq ""} continue
        set drop [expr {1000.0 * abs($voltage - $volts)}]
        if {![dict exists $worst $inst] || $drop > [dict get $worst $inst]} { dict set worst $inst $drop }
    }
    puts $out "$net: $count feed points"
    foreach inst [lsort [dict keys $worst]] {
        if {[regexp {u_ram|^u_link} $inst]} {
            puts $out [format "  %-26s %5.1f mV  %.2f %%" $inst [dict get $worst $inst] [expr {[dict get $worst $inst] / 7.0}]]
        }
    }
}
close $out
puts [read [set channel [open $report]]][close $channel]
