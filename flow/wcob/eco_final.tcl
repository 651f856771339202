# Top ECO, second round in both modes: a buffer tree on test_mode and hold repair

set level wcob
source flow/common.tcl
source flow/wcob/corners.tcl

read_corner_libraries
read_db $results/6_repair.odb
set ::clock_tree_built 1

# modes and scenes
# The corner scenes of corners.tcl time func. Shift gets a scene of its own
# at each corner, made before its constraints are read, because the port
# budgets count from the tree's mean arrival in the mode's scenes.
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

# Worst slack, failing total and count of every scene, and the limit violators of each mode
proc report_modes {file title} {
    set out [open $file [expr {[file exists $file] ? "a" : "w"}]]
    puts $out "== $title"
    puts $out [format "%-6s %-11s %10s %10s %6s %10s %10s %6s" mode scene setup_ps setup_tns ends hold_ps hold_tns ends]
    foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
        set_mode $mode
        foreach scene $scenes {
            set row {}
            foreach delay {max min} {
                set worst none
                foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} { set worst $slack }
                }
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
                    set total [expr {$total + [get_property $path slack]}]
                    incr failing
                }
                if {$worst ne "none"} { set worst [format %.1f $worst] }
                lappend row $worst [format %.1f $total] $failing
            }
            puts $out [format "%-6s %-11s %10s %10s %6d %10s %10s %6d" $mode $scene {*}$row]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
        puts $out "$mode limits: [expr {[string trim $text] eq "" ? "none over" : "\n$text"}]"
    }
    set_mode func
    close $out
    puts [read [set channel [open $file]]][close $channel]
}

extract_for_timing
report_modes $results/6_eco.modes.txt "before"

# test_mode tree
# test_mode runs from the south edge to one pin on each partition, across the
# whole strip, and was left unbuffered by the earlier design repairs, because
# it is under case analysis. A general repair at this point also rebuffered
# some 800 other nets, so the tree is placed by hand: a feed in the commit
# area, a root in the channel under the partitions, and a buffer below each
# partition pin, so that no branch is much over 80 um. Sign-off read twice
# the flow's slew on the 140 um branches of a first, smaller tree. The clock
# mux keeps its pins on the port net. Each insert_buffer names its cell and
# net, since it crashes here without them.
proc insert_test_mode_buffer {name loads x y} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name test_mode_$name -net_name test_mode_$name]
    get_full_name $buffer
}

remove_fillers
global_route -start_incremental

# Timing repair may have buffered test_mode on the way, so those buffers
# come off first and every load goes back on the port net
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
set found 1
while {$found} {
    set found 0
    foreach iterm [$test_mode_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} { $load connect $test_mode_net }
        }
        puts "test_mode: [$inst getName] comes off"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set found 1
        break
    }
}
if {[$test_mode_net getWire] ne "NULL"} { odb::dbWire_destroy [$test_mode_net getWire] }

set link0 [insert_test_mode_buffer link0 u_link0/test_mode 198.0 92.0]
set link1 [insert_test_mode_buffer link1 [list u_link1/test_mode $link0/A] 268.0 92.0]
set link3 [insert_test_mode_buffer link3 u_link3/test_mode 478.0 92.0]
set link2 [insert_test_mode_buffer link2 [list u_link2/test_mode $link3/A] 409.0 92.0]
set root [insert_test_mode_buffer root [list $link1/A $link2/A] 338.0 92.0]
insert_test_mode_buffer feed $root/A 300.0 46.0

# scan_clk trunk in shift mode
# The scan_clk trunk takes the delay buffers of the core_clk trunk, but in
# shift mode the top's registers see scan_clk through the clock mux's other
# input, and the partitions' registers through their own mux, so the two
# modes need not balance alike. In release 1.0 hold repair put 431 cells on
# the partitions' outputs in shift mode. Here the trunk gets delay buffers
# while hold from the partitions' outputs misses the margin in a shift scene
# and hold from the top's registers into their inputs keeps room for
# another one.
set_mode shift
set partition_outputs {}
set partition_inputs {}
foreach link {0 1 2 3} {
    lappend partition_outputs {*}[get_pins -filter "direction == output" u_link$link/*]
    lappend partition_inputs {*}[get_pins -filter "direction == input" u_link$link/*]
}
proc worst_hold {args} {
    set worst ""
    foreach scene {shift_slow shift_fast} {
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1 {*}$args] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
# Each buffer goes in front of the trunk's root, so that the long trunk
# wires keep their routes and extraction, and only the short feed is new.
set block [ord::get_db_block]
set scan_root [$block findInst scan_clk_root]
set scan_feed [[$scan_root findITerm A] getNet]
for {set step 0} {$step < 8} {incr step} {
    set outputs [worst_hold -through $partition_outputs]
    set inputs [worst_hold -from [all_registers -clock_pins] -to $partition_inputs]
    puts [format "scan_clk trunk: shift hold %.1f ps from the partitions, %.1f ps into them" $outputs $inputs]
    if {$outputs >= $hold_margin || $inputs - ($hold_margin - $outputs) < $hold_margin} break
    $scan_root setDoNotTouch 0
    $scan_feed setDoNotTouch 0
    lassign [box_um [$scan_root getBBox]] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins scan_clk_root/A] \
        -location [list $x [expr {$y + 0.27}]] -buffer_name scan_clk_shift_delay -net_name scan_clk_shift_delay
    $scan_root setDoNotTouch 1
    $scan_feed setDoNotTouch 1
    extract_for_timing
}
if {$step > 0 && [$scan_feed getWire] ne "NULL"} { odb::dbWire_destroy [$scan_feed getWire] }
foreach inst [$block getInsts] {
    if {[string match scan_clk_shift_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "scan_clk trunk: $step delay buffers for shift mode"
set_mode func

# hold in both modes
# Only new and resized cells may move, as in the first round. Shift at the
# fast corner binds.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match test_mode_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_hold $hold_margin
pad_partition_inputs $partition_input_margin {func fast shift shift_fast}

# distant loads
# A net can reach one load far from the others and break the slew limit
# there. In the layout of commit 08f60fc a scan enable branch had 12 loads
# within 25 um of its driver and one 160 um away, which read 381 ps against
# 320. Such a load gets a repeater of its own halfway along, which splits
# the long wire in two. A buffer beside the driver still read 345 ps. Nets
# on a port are left to the port's own buffers and the test_mode tree above.
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
set block [ord::get_db_block]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [llength [[$iterm getNet] getBTerms]]} continue
    # The planned trees are not touched here; a miss on them stays in the report
    if {[[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
        puts "distant load: $name is on a planned tree and is left"
        continue
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { lassign [pin_centre $driver] from_x from_y }
    }
    lassign [pin_centre $iterm] to_x to_y
    set x [expr {($from_x + $to_x) / 2.0}]
    set y [expr {($from_y + $to_y) / 2.0}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [escape_name $name]] \
        -location [list $x $y] -buffer_name distant_load -net_name distant_load
    puts [format "distant load: %s gets a repeater at (%.1f, %.1f)" $name $x $y]
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect
global_route -end_incremental

# route the touched nets
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 600}]
route_detail $results/6_eco.drc.rpt $route_seconds
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

extract_for_timing
report_modes $results/6_eco.modes.txt "after"
report_stage $results/6_eco "after the mode ECO"
save_stage 6_eco
