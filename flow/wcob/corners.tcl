# Libraries of the top at the slow and fast corners, for the stages from the clock tree on

# The routed partition's views replace its placed abstract once they exist.
# The placed abstract has a slow model only, which then stands in at the
# fast corner too, so hold across the partition pins is an estimate until
# the views are there.
proc partition_views {} {
    set views build/wcob_link/views
    if {[file exists $views/wcob_link.lef] && [file exists $views/wcob_link_fast.lib]} {
        return [list lef $views/wcob_link.lef slow $views/wcob_link_slow.lib fast $views/wcob_link_fast.lib]
    }
    return [list lef build/wcob_link/3_place.lef slow build/wcob_link/3_place_slow.lib \
        fast build/wcob_link/3_place_slow.lib]
}

# Hold margins
# On the routed tops of commits 9cd2ce7 and 08f60fc, sign-off's parasitics
# read hold at a register up to 4.0 and 4.4 ps worse than the flow's own
# extraction (median 0.6 ps, and 2 of 17,381 ends at FF over 4 ps), and at
# partition input pins up to 7.8 ps worse. Each repair pads hold to 5 ps,
# and the partition inputs get hold cells of their own up to 8 ps.
set hold_margin 5
set partition_input_margin 8

# Hold repair alone may use the kit's hold cells, which the xp pattern of
# the dont-use list bars, so that no port or slew buffer comes out as one
if {[info commands repair_hold] eq ""} {
    proc repair_hold {margin} {
        unset_dont_use {HB*_ASAP7*}
        repair_timing -hold -hold_margin $margin
        set_dont_use {HB*_ASAP7*}
    }
}

# Hold cells at the partitions' inputs, one round at a time, until every
# input meets the margin in every scene given as mode and scene pairs. An
# empty mode leaves the current one, and a named mode ends back in func.
proc pad_partition_inputs {margin scenes} {
    set inputs {}
    foreach link {0 1 2 3} {
        lappend inputs {*}[get_pins -filter "direction == input" u_link$link/*]
    }
    unset_dont_use {HB*_ASAP7*}
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set short {}
        foreach {mode scene} $scenes {
            if {$mode ne ""} { set_mode $mode }
            foreach path [find_timing_paths -path_delay min -to $inputs -scene $scene -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
                dict set short [get_full_name [get_property $path endpoint]] 1
            }
        }
        if {![dict size $short]} break
        foreach name [dict keys $short] {
            lassign [pin_centre [[ord::get_db_block] findITerm $name]] x y
            insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins [escape_name $name]] \
                -location [list $x [expr {$y - 1.0}]] -buffer_name partition_hold -net_name partition_hold
            incr added
        }
    }
    set_dont_use {HB*_ASAP7*}
    if {[lsearch -exact [dict keys $scenes] ""] < 0} { set_mode func }
    puts "partition inputs: $added hold cells"
}

proc read_corner_libraries {} {
    global platform
    define_corners slow fast
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x256 fakeram_256x64} {
        read_lef $platform/lef/$macro.lef
    }
    set views [partition_views]
    read_lef [dict get $views lef]

    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                # SIMPLE_RVT_FF comes in two releases; the older one matches the other groups
                set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
                read_liberty -corner $corner $file
            }
        }
        # The SRAMs have one typical view, which serves both corners under a wider derate
        foreach macro {fakeram7_256x256 fakeram_256x64} {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
        read_liberty -corner $corner [dict get $views $corner]
    }
}

# Clock tree latency inside the partition, from its view at one corner, in
# ps: the middle of its earliest and latest register, for a 40 ps clock edge
proc partition_core_latency {corner} {
    set file [dict get [partition_views] $corner]
    set text [read [set channel [open $file]]][close $channel]
    set start [string first {pin("core_clk")} $text]
    set block [string range $text $start [expr {$start + 6000}]]
    set sum 0.0
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"}]
        if {![regexp $pattern $block -> template values]} { return 0.0 }
        set values [split $values ,]
        if {[llength $values] == 1} {
            set value [lindex $values 0]
        } else {
            set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*.[^\}]*index_1\("([^"]+)"}]
            regexp $pattern $text -> index
            set value [interpolate [split $index ,] $values 40.0]
        }
        set sum [expr {$sum + $value}]
    }
    expr {$sum / 2.0}
}

proc interpolate {xs ys x} {
    for {set i 1} {$i < [llength $xs] - 1 && [lindex $xs $i] < $x} {incr i} {}
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    set y0 [lindex $ys [expr {$i - 1}]]
    set y1 [lindex $ys $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Plain forms of the tree, routing and extraction steps; the layout tool's
# hooks may bring their own before this file is read
if {[info commands build_clock_trees] eq ""} {
    proc build_clock_trees {args} {
        clock_tree_synthesis {*}$args
    }
}
if {[info commands route_detail] eq ""} {
    proc route_detail {report seconds} {
        detailed_route -output_drc $report -verbose 1
    }
}
if {[info commands extract_for_timing] eq ""} {
    proc extract_for_timing {} {
        global results
        extract_parasitics
        write_spef $results/extracted.spef
        read_spef $results/extracted.spef
    }
}

# Centre of a pin, in um
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return 0.0 }
    expr {($early + $late) / 2.0}
}

# Worst slack, total of the failing ends and their count, one clock at one corner
proc clock_slack {clock side corner} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -path_group $clock -scene $corner \
            -group_path_count 1 -endpoint_path_count 1] {
        set worst [get_property $path slack]
    }
    if {$worst ne "" && $worst < 0} {
        foreach path [find_timing_paths -path_delay $side -path_group $clock -scene $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
        }
    }
    list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] $failing
}

# Slack by clock and corner, and the core_clk tree through the hierarchy
proc report_stage {stem title} {
    set out [open $stem.timing.txt [expr {[file exists $stem.timing.txt] ? "a" : "w"}]]
    puts $out "== $title"
    puts $out [format "%-12s %-6s %10s %10s %6s   %-6s %10s %10s %6s" clock corner setup_wns setup_tns ends corner hold_wns hold_tns ends]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach corner {slow fast} {
            lassign [clock_slack $clock max $corner] wns tns count
            lassign [clock_slack $clock min $corner] hold_wns hold_tns hold_count
            puts $out [format "%-12s %-6s %10s %10s %6d   %-6s %10s %10s %6d" \
                $clock $corner $wns $tns $count $corner $hold_wns $hold_tns $hold_count]
        }
    }
    foreach corner {slow fast} {
        set internal [partition_core_latency $corner]
        set arrivals [lmap link {0 1 2 3} { clock_arrival u_link$link/core_clk $corner }]
        set registers {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[get_property [$pin instance] is_macro]} continue
            set time [clock_arrival [get_full_name $pin] $corner]
            if {$time > 0} { lappend registers $time }
        }
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts $out [format "core_clk %s: registers %.1f to %.1f ps (mean %.1f), partition pins %s ps (spread %.1f), with %.0f ps inside %.1f to %.1f ps" \
            $corner $low $high [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
            [join [lmap time $arrivals { format %.1f $time }] " "] $spread \
            $internal [expr {[tcl::mathfunc::min {*}$arrivals] + $internal}] [expr {[tcl::mathfunc::max {*}$arrivals] + $internal}]]
    }
    close $out
    puts [read [set channel [open $stem.timing.txt]]][close $channel]
}

# Mean clock arrival of the top's registers that capture the partitions' outputs
# These skid registers hang on gated branches some 30 ps behind the mean of
# all registers. With the partitions balanced to that mean, their outputs
# reached the skid registers with no hold slack, and hold repair put about
# 6,000 buffers on those paths. The partitions are balanced to the
# registers that they feed instead.
proc receiver_clock_arrival {corner} {
    set outputs {}
    foreach link {0 1 2 3} {
        lappend outputs {*}[get_pins -filter "direction == output" u_link$link/*]
    }
    set sum 0.0
    set count 0
    foreach path [find_timing_paths -through $outputs -path_delay min -scene $corner \
            -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![regexp {^(.*)/(D|SI)$} $end -> inst]} continue
        set clock [get_pins -quiet [escape_name $inst]/CLK]
        if {![llength $clock]} continue
        set sum [expr {$sum + [clock_arrival [get_full_name $clock] $corner]}]
        incr count
    }
    if {!$count} { error "no register of the top captures a partition output" }
    expr {$sum / $count}
}

# Partition clock balance
# The partitions' own registers sit behind their core tree, so their pins
# should see the clock that much ahead of the top's registers. The latency
# is the one that the partition's view gives, which is 0 for the placed
# abstract, whose arcs also start at the pin. Delay goes on both trunks
# alike, or on the register tree's root when the partitions come late. The
# script in update brings placement and parasitics up to date after a step.
# The result is the number of steps taken.
proc balance_partition_clock {update} {
    set block [ord::get_db_block]
    set partitions [lmap link {0 1 2 3} { $block findInst u_link$link }]
    set clock_root [[[$block findInst core_clk_root] findITerm A] getNet]
    for {set step 0} {$step < 24} {incr step} {
        set gaps {}
        foreach corner {slow fast} {
            set target [expr {[receiver_clock_arrival $corner] - [partition_core_latency $corner]}]
            set arrival 0.0
            foreach partition $partitions {
                set arrival [expr {$arrival + [clock_arrival [$partition getName]/core_clk $corner] / 4.0}]
            }
            lappend gaps [expr {$target - $arrival}]
            puts [format "trunk: partitions at %.1f ps, target %.1f ps at the %s corner" $arrival $target $corner]
        }
        set gap [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2.0}]
        if {abs($gap) < 12.0} break
        if {$gap > 0} {
            foreach prefix {core_clk scan_clk} {
                set root [$block findInst ${prefix}_root]
                set net [[$root findITerm Y] getNet]
                $root setDoNotTouch 0
                $net setDoNotTouch 0
                lassign [box_um [$root getBBox]] x y
                insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] \
                    -location [list $x [expr {$y + 0.27}]] -buffer_name ${prefix}_delay -net_name ${prefix}_delay
                $root setDoNotTouch 1
                $net setDoNotTouch 1
            }
        } else {
            foreach iterm [$clock_root getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "core_clk_root"} { set tree_input $iterm }
            }
            lassign [box_um [[$tree_input getInst] getBBox]] x y
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
                -load_pins [get_pins [escape_name [[$tree_input getInst] getName]]/[[$tree_input getMTerm] getName]] \
                -location [list $x [expr {$y + 0.27}]] -buffer_name clock_tree_delay -net_name clock_tree_delay
        }
        uplevel #0 $update
    }
    return $step
}
