# Link partition timing scenes: both modes at the slow and fast corners

# Hold margin of every repair
# On the routed partition of commit 9cd2ce7, sign-off's parasitics read hold
# at most 3.8 ps worse than the flow's own extraction at any endpoint (the
# median was 0.5 ps), so each repair pads hold to 4 ps.
set hold_margin 4

# Hold repair alone may use the kit's hold cells, which the xp pattern of
# the other stages bars, so that no port or slew buffer comes out as one
if {[info commands repair_hold] eq ""} {
    proc repair_hold {margin} {
        unset_dont_use {HB*_ASAP7*}
        repair_timing -hold -hold_margin $margin
        set_dont_use {HB*_ASAP7*}
    }
}

# Plain forms of the tree and routed repair steps, unless the tool's hooks bring their own
if {[info commands build_clock_trees] eq ""} {
    proc build_clock_trees {args} {
        clock_tree_synthesis {*}$args
    }
}
if {[info commands repair_routed] eq ""} {
    proc repair_routed {setup_margin hold_margin} {
        global results
        extract_to_spef $results/repair.spef
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
}

proc read_scene_libraries {} {
    global platform corner_libraries
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set corner_libraries {}
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                # The kit ships a second, later SIMPLE_RVT_FF file whose XOR arcs do not link, so the first is taken
                set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
                read_liberty $file
                dict lappend corner_libraries $corner $file
            }
        }
    }
}

proc read_scenes {} {
    global platform corner_libraries
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/wcob_link.$mode.sdc
    }
    foreach mode {func shift} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
    }
    set_mode func

    source $platform/setRC.tcl
    # The tree runs on M5, whose resistance is a third of the platform's clock estimate
    set_wire_rc -clock -layer M5
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_R DFF*_SL SDF*_R SDF*_SL DHL* DLL*}
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Constraints again once the tree stands, so the port budgets count from its mean arrival
proc read_scenes_again {} {
    set ::clock_tree_built 1
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/wcob_link.$mode.sdc
    }
    set_mode func
}

proc report_scenes {stage} {
    global results
    set out [open $results/$stage.slack.txt w]
    puts $out [format "%-12s %-10s %10s %10s" scene clock setup_ps hold_ps]
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {slow fast} {
            foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
                set row {}
                foreach delay {max min} {
                    set path [find_timing_paths -path_delay $delay -scene ${mode}_$corner -path_group $clock -group_path_count 1]
                    lappend row [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
                }
                puts $out [format "%-12s %-10s %10s %10s" ${mode}_$corner $clock {*}$row]
            }
        }
    }
    set_mode func
    close $out
}

# Clock latency and skew at the registers, scene by scene
proc report_clock_tree {stage} {
    global results
    set file $results/$stage.tree.txt
    close [open $file w]
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {slow fast} {
            report_clock_latency -scenes ${mode}_$corner -digits 1 >> $file
            report_clock_skew -scenes ${mode}_$corner -digits 1 >> $file
        }
    }
    set_mode func
}

# Delay of each Gray pointer bit from its launch flop to the first synchronizer
# stage at the slow corner, and the spread of each 4-bit bus
proc report_gray_buses {stage} {
    global results
    set out [open $results/$stage.gray.txt w]
    puts $out [format "%-24s %8s %8s %8s %8s %8s %10s" bus bit0_ps bit1_ps bit2_ps bit3_ps max_ps spread_ps]
    foreach lane {0 1 2 3} {
        foreach pointer {write read} {
            set delays {}
            foreach bit {0 1 2 3} {
                set launch [get_pins [escape_name "u_lane$lane.${pointer}_gray\[$bit\]\$_DFFE_PP_"]/CLK]
                set capture [get_pins [escape_name "u_lane$lane.u_${pointer}_gray_sync.stage1\[$bit\]\$_DFF_P_"]/D]
                set path [find_timing_paths -from $launch -to $capture -path_delay max -scene func_slow]
                lappend delays [get_property [lindex $path 0] arrival]
            }
            set longest [tcl::mathfunc::max {*}$delays]
            set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
            puts $out [format "%-24s %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f" "u_lane$lane.${pointer}_gray" {*}$delays $longest $spread]
        }
    }
    close $out
}

# Share of cells in each threshold flavour, fill and taps left out
proc report_thresholds {stage} {
    global results
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set out [open $results/$stage.vt.txt w]
    dict for {flavour count} $counts {
        puts $out [format "%-3s %6d %6.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    close $out
}

# Extracted parasitics reach the timer only through a SPEF file
proc extract_to_spef {file} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $file
    read_spef $file
}

# Worst slack over every scene, setup (max) or hold (min)
proc worst_scene_slack {delay} {
    set worst 1e9
    foreach mode {func shift} {
        set_mode $mode
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay $delay -scene ${mode}_$corner -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    set_mode func
    return $worst
}
