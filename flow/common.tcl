# Shared settings of the layout flow, sourced first by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/$level"}]

# strip plan
# These numbers fix the outline of both levels. The partition is shaped with
# the partition gap as a first guess, and the top takes the real gap from
# the partition's size and stops if it comes out wider than a channel.
set plan(utilization) 0.58
set plan(aspect) 4.0
set plan(channel) 12.0
set plan(partition_gap) 8.0
set plan(sram_height) 84.0
set plan(top_margin) 2.16
set plan(partition_margin) 1.08
set plan(port_rows) 1.08

# grids
set grid(row) 0.27
set grid(site) 0.054
set grid(m5) 0.048
set grid(m5_offset) 0.012

# design-rule repair of every net
proc repair_design_all {} {
    repair_design
}

# Register clock power in the price of sizing, where the tool has it
proc price_register_power {} {}

# A tool may bring its own forms of the procs above
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc read_libraries {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        }
    }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# SRAM views, and the partition's abstract and slow timing model
proc read_macro_views {} {
    global platform
    foreach macro {fakeram7_256x256 fakeram_256x64} {
        read_lef $platform/lef/$macro.lef
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    # The routed partition's views replace its placed abstract once they exist
    if {[file exists build/wcob_link/views/wcob_link.lef]} {
        read_lef build/wcob_link/views/wcob_link.lef
        read_liberty build/wcob_link/views/wcob_link_slow.lib
    } else {
        read_lef build/wcob_link/3_place.lef
        read_liberty build/wcob_link/3_place_slow.lib
    }
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc snap {value step {offset 0.0}} {
    expr {$offset + round(($value - $offset) / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Cell area in um2, counting each plain flop at the size of its scan twin
proc placed_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> size suffix]} {
            set master [$db findMaster SDFHx${size}_$suffix]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Pins along one edge, evenly spread over a span, on the vertical layer's tracks
proc place_edge_pins {pins edge from to} {
    global grid
    set die [[ord::get_db_block] getDieArea]
    set y [microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    set x [expr {$from + $step / 2.0}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list [snap $x $grid(m5) $grid(m5_offset)] $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Bit names of a bus port, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# A flat instance name as a pattern that matches only itself
proc escape_name {name} {
    string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst ""
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} { set worst "none" } else { set worst [format %.1f $worst] }
        puts $out [format "%-12s %10s %12.1f %10d" $name $worst $total $failing]
    }
    close $out
}

# Every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
}

# check_setup must list nothing but the objects that the mode's exceptions
# take out of timing on purpose, given as patterns
proc check_constrained {excepted} {
    with_output_to_variable text { check_setup -verbose }
    set faults {}
    set heading ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        set allowed 0
        foreach pattern $excepted {
            if {[string match $pattern $name]} { set allowed 1 }
        }
        if {!$allowed} { lappend faults "$heading $name" }
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "[llength $faults] ports or endpoints are left unconstrained"
    }
}
