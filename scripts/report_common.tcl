# Procedures common to the report scripts

set platform $::env(FLOW_HOME)/platforms/asap7
set scratch build/reports_scratch
file mkdir build/reports $scratch

# layouts
# A level's results folder. TOP_RESULTS names the top's when it is not
# build/wcob, as for the ECO of release 1.2 in build/wcob_eco1.
proc level_folder {level} {
    if {$level eq "wcob" && [info exists ::env(TOP_RESULTS)] && $::env(TOP_RESULTS) ne ""} {
        return $::env(TOP_RESULTS)
    }
    return build/$level
}

# Each level's latest database, unless LINK_LAYOUT or TOP_LAYOUT names one
proc level_layout {level} {
    set variable [dict get {wcob_link LINK_LAYOUT wcob TOP_LAYOUT} $level]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set layout $::env($variable)
        if {![file exists $layout]} { error "$variable names $layout, which does not exist" }
        return $layout
    }
    foreach stage {final 6_final 6_eco 5_eco 5_route 4_cts 3_place} {
        if {[file exists [level_folder $level]/$stage.odb]} { return [level_folder $level]/$stage.odb }
    }
    error "[level_folder $level] holds no placed database"
}

# placed, clocked or routed, by the stage in the file name
proc layout_stage {layout} {
    set name [file tail $layout]
    if {[regexp {^(5_|6_|final\.)} $name]} { return routed }
    if {[regexp {^4_} $name]} { return clocked }
    return placed
}

# libraries
proc corner_tag {corner} {
    if {$corner ni {slow fast}} { error "unknown corner $corner, not slow or fast" }
    dict get {slow SS fast FF} $corner
}

proc read_cell_liberty {corner} {
    global platform
    set tag [corner_tag $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            # SIMPLE_RVT_FF comes in two releases; the older one matches the other groups
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
}

# The SRAMs have a typical view only, which stands in at both corners
proc read_sram_liberty {} {
    global platform
    foreach macro {fakeram7_256x256 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

proc read_physical_views {level} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "wcob"} {
        foreach macro {fakeram7_256x256 fakeram_256x64} {
            read_lef $platform/lef/$macro.lef
        }
        read_lef [partition_abstract]
    }
}

# The routed partition's views once they exist, else its placed abstract,
# whose slow model then stands in at the fast corner too
proc partition_abstract {} {
    if {[file exists build/wcob_link/views/wcob_link.lef]} { return build/wcob_link/views/wcob_link.lef }
    return build/wcob_link/3_place.lef
}

proc partition_model {corner} {
    set view build/wcob_link/views/wcob_link_$corner.lib
    if {[file exists $view]} { return $view }
    return build/wcob_link/3_place_slow.lib
}

# A database of the flow holds its own LEF; a DEF needs it read first
proc read_layout {level layout} {
    if {[file extension $layout] eq ".def"} {
        read_physical_views $level
        read_def $layout
    } else {
        read_db $layout
    }
}

# netlists and parasitics
# A level's netlist and parasitics: the sign-off run's when the layout is
# the level's final one and the run read the same DEF, else those that
# level_parasitics.tcl wrote from it. LINK_NETLIST or TOP_NETLIST puts
# another netlist beside those parasitics.
proc timing_views {level corner} {
    set views [level_views $level $corner]
    set variable [dict get {wcob_link LINK_NETLIST wcob TOP_NETLIST} $level]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![file exists $::env($variable)]} { error "$variable names $::env($variable), which does not exist" }
        dict set views netlist $::env($variable)
    }
    return $views
}

proc level_views {level corner} {
    global scratch
    set layout [level_layout $level]
    set folder [level_folder $level]
    set run build/signoff/[file tail $folder]
    set netlist $run/layout/final.v
    set spef $run/parasitics/[corner_tag $corner].spef
    if {[regexp {^(6_final|final)\.} [file tail $layout]] && [file exists $netlist] && [file exists $spef]
        && [same_file $folder/final.def $run/layout/final.def]} {
        return [dict create netlist $netlist spef $spef layout $layout stage [layout_stage $layout] \
            origin "extracted by the sign-off run $run ([file tail $spef]), whose DEF equals $folder/final.def" \
            extraction "sign-off extraction"]
    }
    set record $scratch/$level.origin
    if {![file exists $record]} {
        error "$record is missing: run scripts/level_parasitics.tcl with LEVEL=$level first"
    }
    set channel [open $record]
    lassign [split [string trim [read $channel]] "\n"] source_line origin
    close $channel
    if {$source_line ne "$layout [file mtime $layout]"} {
        error "$record was written from another layout than $layout: run scripts/level_parasitics.tcl again"
    }
    dict create netlist $scratch/$level.v spef $scratch/$level.spef layout $layout stage [layout_stage $layout] \
        origin $origin extraction [expr {[layout_stage $layout] eq "routed" ? "layout tool's extraction" : "placement estimate"}]
}

# The extraction that a figure rests on, in a few words. The same routed
# database reads differently on the sign-off run's extraction and on the
# layout tool's own (45.2 and 47.7 ps of core_clk skew on the top of commit
# d9dc54a), so every judged clock figure names it.
proc extraction_name {args} {
    set names [lsort -unique [lmap views $args { dict get $views extraction }]]
    if {[llength $names] == 1} { return [lindex $names 0] }
    return "top on the [dict get [lindex $args 0] extraction], partitions on the [dict get [lindex $args 1] extraction]"
}

proc same_file {first second} {
    if {![file exists $first] || ![file exists $second] || [file size $first] != [file size $second]} { return 0 }
    set texts {}
    foreach name [list $first $second] {
        set channel [open $name rb]
        lappend texts [read $channel]
        close $channel
    }
    string equal {*}$texts
}

# Clocks are propagated only where every level read has its tree
proc read_constraints {sdc stages} {
    set built [expr {"placed" ni $stages}]
    if {$built} { set ::clock_tree_built 1 }
    read_sdc $sdc
    if {$built} { set_propagated_clock [all_clocks] }
    return [expr {$built ? "propagated" : "ideal, as no tree is built yet"}]
}

# limits
# LIMITS names a Tcl file that sets limit() entries over the defaults
proc read_limits {} {
    if {[info exists ::env(LIMITS)]} {
        if {![file exists $::env(LIMITS)]} { error "LIMITS names $::env(LIMITS), which does not exist" }
        uplevel #0 [list source $::env(LIMITS)]
        return "limits from $::env(LIMITS)"
    }
    return "limits of the specification"
}

# report file
proc open_report {default} {
    global report report_failures
    set file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : $default}]
    file mkdir [file dirname $file]
    set report [open $file w]
    set report_failures 0
    return $file
}

proc say {text} {
    global report
    puts $report $text
    flush $report
    puts $text
}

proc judge {figure limit text} {
    global report_failures
    if {$figure > $limit} {
        incr report_failures
        return "FAIL $text"
    }
    return "ok   $text"
}

proc close_report {} {
    global report report_failures
    if {$report_failures} {
        say "verdict: FAIL, $report_failures lines marked FAIL"
    } else {
        say "verdict: PASS"
    }
    close $report
    if {$report_failures} { error "$report_failures lines of the report are marked FAIL" }
}

# design
proc read_timing_libraries {corner} {
    read_cell_liberty $corner
    read_sram_liberty
}

# Parasitics are read before the constraints, whose port budgets count from
# the mean clock arrival, and again after them, because the timer times a
# load set after the parasitics wrongly until they are read again.
proc load_level {level corner} {
    set views [timing_views $level $corner]
    read_verilog [dict get $views netlist]
    link_design $level
    read_spef [dict get $views spef]
    dict set views clocks [read_constraints constraints/$level.func.sdc [list [dict get $views stage]]]
    read_spef [dict get $views spef]
    return $views
}

# The top with each partition instance resolved to the partition's netlist.
# The top's constraints count its port budgets from the register at the mean
# clock arrival (at_mean_arrival), and the top's sign-off, its flow and its
# hand-off constraints take that mean over the top's own registers, with the
# partitions as macros. Read flat, the same constraints would count from the
# mean of every register through the hierarchy, which on the top of commit
# d9dc54a is a register 7.4 ps later at SS. So the partitions' registers are
# kept out of that mean here too.
proc load_flat {corner} {
    set top [timing_views wcob $corner]
    set link [timing_views wcob_link $corner]
    read_verilog [dict get $top netlist]
    read_verilog [dict get $link netlist]
    link_design wcob
    read_flat_parasitics $top $link
    set clocks [top_registers_only {
        read_constraints constraints/wcob.func.sdc [list [dict get $top stage] [dict get $link stage]]
    }]
    read_flat_parasitics $top $link
    dict create top $top link $link clocks $clocks
}

# Runs a script in the caller's scope with all_registers giving only the
# registers and pins outside the partition instances of a flat read
proc top_registers_only {script} {
    set ::flat_partitions [lmap cell [get_cells -quiet -filter "is_hierarchical == true"] { get_full_name $cell }]
    rename ::all_registers ::flat_all_registers
    proc ::all_registers {args} {
        lmap object [::flat_all_registers {*}$args] {
            if {[lindex [split [get_full_name $object] /] 0] in $::flat_partitions} continue
            set object
        }
    }
    try {
        uplevel 1 $script
    } finally {
        rename ::all_registers {}
        rename ::flat_all_registers ::all_registers
    }
}

proc read_flat_parasitics {top link} {
    read_spef [dict get $top spef]
    foreach partition {0 1 2 3} {
        read_spef -path u_link$partition [dict get $link spef]
    }
}
