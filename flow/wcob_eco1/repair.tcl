# Release 1.2 ECO, second round: timing repair of the patched top in both modes

set level wcob_eco1
source flow/common.tcl
source flow/wcob/corners.tcl
source flow/wcob_eco1/route.tcl

read_corner_libraries
read_db $results/6_patch.odb
set ::clock_tree_built 1

# modes and scenes, as in the top's own second round
set_mode func
source flow/wcob/setup.tcl
set_propagated_clock [all_clocks]
set views [partition_views]
set_mode shift
foreach {corner tag} {slow SS fast FF} {
    set files [list [dict get $views $corner]]
    foreach library [get_libs *] {
        set file [get_property $library filename]
        if {[string match *_${tag}_nldm_* $file] || [string match */fakeram* $file]} {
            lappend files $file
        }
    }
    define_scene shift_$corner -mode shift -liberty [lsort -unique $files]
}
read_sdc constraints/wcob.shift.sdc
set_propagated_clock [all_clocks]
set_mode func
set_extraction_rules_file $platform/rcx_patterns.rules

extract_for_timing
report_stage $results/6_eco "patched and routed"

# edits
# Every start cell is locked, so that only the patch's cells and new hold
# cells can move.
set block [ord::get_db_block]
set database [ord::get_db]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]]
            && ![string match u_config_regs.gap_last* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# slew of the patch's nets
# Synthesis leaves repair to the layout, and the patch's cells come from the
# netlist as synthesized: one inverter of a limit bit drives 33 loads, which
# sign-off read at 337 ps against 320. The driver of each net over the limit
# that the patch made takes the next size up, in three rounds at most.
proc larger_master {master} {
    global database
    if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size fraction flag suffix]} {
        return ""
    }
    for {set next [expr {$size + 1}]} {$next <= 16} {incr next} {
        foreach candidate [list ${stem}${next}${flag}${suffix} ${stem}${next}${suffix} ${stem}${next}f${suffix}] {
            if {[$database findMaster $candidate] ne "NULL"} { return $candidate }
        }
    }
    return ""
}
# The limit is taken 10% tighter than Liberty's 320 ps for this repair
# alone, since the flow's extraction reads these slews lower than sign-off.
set_max_transition 288 [current_design]
set sizes [open $results/6_eco.sizes.txt w]
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[string match eco1_* [$inst getName]] || [string match u_config_regs.gap_last* [$inst getName]]} {
                lappend drivers $inst
            }
        }
    }
    set changed 0
    foreach inst [lsort -unique $drivers] {
        set master [[$inst getMaster] getName]
        set larger [larger_master $master]
        if {$larger eq ""} {
            puts "slew: [$inst getName] ($master) has no larger size"
            continue
        }
        $inst swapMaster [$database findMaster $larger]
        puts $sizes "[$inst getName] $master $larger"
        incr changed
    }
    puts "slew repair, round $round: $changed drivers sized up"
    if {!$changed} break
}
close $sizes
set_max_transition 320 [current_design]
detailed_placement

# setup repair by threshold voltage
# The patch's read path and limit write path came out up to 47 ps short at
# the slow corner, and a few start paths lost some of their margin to the
# loads that the patch put on their nets. The layout tool's repair either
# gave up on these ends or, allowed to place again, put 375 buffers on them.
# A faster threshold keeps each cell's footprint and wiring, so the cells on
# every path under the top's 30 ps margin step from RVT to LVT to SLVT,
# the patch's own cells first.
proc faster_master {master} {
    global database
    foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
        if {[string match *$from $master]} {
            set name [string map [list $from $to] $master]
            if {[$database findMaster $name] ne "NULL"} { return $name }
        }
    }
    return ""
}
set swaps [open $results/6_eco.swaps.txt w]
foreach {scope rounds} {eco1_* 3 * 2} {
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 100 \
                -endpoint_path_count 1 -slack_max 30] {
            foreach point [get_property $path_end points] {
                set pin [get_full_name [get_property $point pin]]
                set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![string match $scope $name]} continue
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|ICG)} $master]} continue
                set faster [faster_master $master]
                if {$faster eq ""} continue
                $inst swapMaster [$database findMaster $faster]
                puts $swaps "$name $master $faster"
                incr changed
            }
        }
        puts "threshold swaps on $scope, round $round: $changed"
        if {!$changed} break
    }
}
close $swaps

# hold in both modes
repair_hold $hold_margin
set_mode shift
repair_hold $hold_margin
set_mode func
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect
global_route -end_incremental

# route the touched nets
route_touched $results/6_eco.drc.rpt

extract_for_timing
report_stage $results/6_eco "after repair"
save_stage 6_eco
