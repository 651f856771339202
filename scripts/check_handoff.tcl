# Hand-off abstract and timing models of a level, read back against its routed DEF and constraints
# Run in the layout tool from the project root. LEVEL is wcob (default) or
# wcob_link; LEF, LIBERTY (a list of files), DEF, SDC and REPORT name other inputs.

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "wcob"}]
source flow/common.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set lef [setting LEF build/handoff/$level/$level.lef]
set libraries [setting LIBERTY [lmap corner {slow typical fast} { string cat build/handoff/$level/${level}_$corner.lib }]]
set def [setting DEF [dict get {wcob build/wcob/final.def wcob_link build/wcob_link/final.def} $level]]
set sdc [setting SDC constraints/$level.func.sdc]
set report_file [setting REPORT build/handoff/check_$level.rpt]
file mkdir [file dirname $report_file] build/handoff_scratch

set report [open $report_file w]
set failures 0

proc say {text} {
    global report
    puts $report $text
    puts $text
}

proc verify {condition text} {
    global failures
    if {$condition} {
        say "ok   $text"
    } else {
        say "FAIL $text"
        incr failures
    }
}

# At most a few names of a long list
proc some {names} {
    set count [llength $names]
    if {$count <= 6} { return [join $names ", "] }
    return "[join [lrange $names 0 5] ", "] and [expr {$count - 6}] more"
}

proc layer_set {boxes} {
    lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]
}

proc box_keys {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

say "Hand-off check of $level"
say "abstract:    $lef"
say "models:      [join $libraries {, }]"
say "layout:      $def"
say "constraints: $sdc"
say ""

# design
read_libraries
if {$level eq "wcob"} { read_macro_views }
if {[catch { read_lef $lef } message]} {
    verify 0 "$lef cannot be read: $message"
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]

# abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    verify 0 "$lef holds no macro $level"
} else {
    say "abstract against the routed DEF"
    verify [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
        [format "size %.3f x %.3f um, DEF die %.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]] \
            [microns [$die dx]] [microns [$die dy]]]

    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] $boxes]
    }
    set def_pins [dict create]
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] $boxes]
    }
    set missing [lsort [lmap name [dict keys $def_pins] { if {[dict exists $lef_pins $name]} continue; set name }]]
    set extra [lsort [lmap name [dict keys $lef_pins] { if {[dict exists $def_pins $name]} continue; set name }]]
    verify [expr {![llength $missing] && ![llength $extra]}] \
        "pins [dict size $lef_pins], DEF [dict size $def_pins][expr {[llength $missing] ? ", missing [some $missing]" : ""}][expr {[llength $extra] ? ", not in the DEF [some $extra]" : ""}]"

    # Signal pins match the DEF shape for shape. Supply pins carry the DEF's
    # pin shapes, and at the top the grid's M8 straps as well.
    set moved {}
    set turned {}
    dict for {name pin} $lef_pins {
        if {![dict exists $def_pins $name]} continue
        lassign $pin direction type boxes
        lassign [dict get $def_pins $name] def_direction def_type def_boxes
        if {$direction ne $def_direction || $type ne $def_type} { lappend turned $name }
        if {$type in {POWER GROUND}} {
            set expected [box_keys $def_boxes]
            if {$level eq "wcob"} {
                foreach swire [[$block findNet $name] getSWires] {
                    foreach wire [$swire getWires] {
                        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} { lappend expected {*}[box_keys [list $wire]] }
                    }
                }
            }
            set found [box_keys $boxes]
            set absent [lmap key $expected { if {$key in $found} continue; set key }]
            set layers [layer_set $boxes]
            set expected_layers [lsort -unique [lmap key $expected { lindex $key 0 }]]
            verify [expr {$layers eq $expected_layers && ![llength $absent]}] \
                "supply pin $name on [join $layers { and }], [llength $found] shapes[expr {[llength $absent] ? ", lacking [llength $absent] of the layout's [llength $expected]" : ""}]"
        } elseif {[box_keys $boxes] ne [box_keys $def_boxes]} {
            lappend moved $name
        }
    }
    verify [expr {![llength $turned]}] "pin direction and use as in the DEF[expr {[llength $turned] ? ", except [some $turned]" : ""}]"
    verify [expr {![llength $moved]}] "signal pin shapes and layers as in the DEF[expr {[llength $moved] ? ", except [some $moved]" : ""}]"
    set signal_layers [lsort -unique [concat {*}[lmap {name pin} $lef_pins {
        if {[lindex $pin 1] in {POWER GROUND}} continue
        layer_set [lindex $pin 2]
    }]]]
    say "     signal pins on [join $signal_layers {, }]"

    # blockages
    set blocked [dict create]
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set expected_layers [expr {$level eq "wcob" ? {M1 M2 M3 M4 M5 M6 M7} : {M1 M2 M3 M4 M5 M6}}]
    set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set partial [lmap layer $expected_layers {
        if {[dict exists $blocked $layer] && $whole in [dict get $blocked $layer]} continue
        set layer
    }]
    verify [expr {[lsort [dict keys $blocked]] eq [lsort $expected_layers] && ![llength $partial]}] \
        "routing blockages on [join [lsort [dict keys $blocked]] { }][expr {[llength $partial] ? ", not over the whole outline on [join $partial { }]" : ""}], expected over the outline on [join $expected_layers { }]"
}
say ""

# constraints
# The constraints are read into the routed design and written out again, so
# that every clock and port delay comes back by its resolved name.
read_sdc $sdc
set written build/handoff_scratch/check_$level.sdc
write_sdc $written
set clock_ports [dict create]
set input_clocks [dict create]
set output_clocks [dict create]
set channel [open $written]
while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]*)\}\]} $line -> clock ports]} {
        dict set clock_ports $clock [lindex $ports 0]
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].*\[get_ports \{(.*)\}\]$} $line -> side clock ports]} {
        foreach port $ports {
            if {$side eq "input"} { dict lappend input_clocks $port $clock } else { dict lappend output_clocks $port $clock }
        }
    }
}
close $channel
say "constraints: [dict size $clock_ports] clocks on ports, [dict size $input_clocks] inputs and [dict size $output_clocks] outputs with a delay"

# timing models
set signal_pins [lsort [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]
set worst_output [dict create]
foreach file $libraries {
    say ""
    say "model $file"
    set known [get_libs *]
    if {![file exists $file] || [catch { read_liberty $file } message]} {
        verify 0 "$file cannot be read[expr {[info exists message] ? ": $message" : ""}]"
        continue
    }
    set library [lmap library [get_libs *] { if {$library in $known} continue; set library }]
    set cell [lmap found [get_lib_cells -quiet */$level] {
        if {[get_property $found library] ne [lindex $library 0]} continue
        set found
    }]
    if {[llength $library] != 1 || [llength $cell] != 1} {
        verify 0 "$file holds no cell $level in a library of its own"
        continue
    }

    # Pin names, timing types and clock-to-output delays from the text
    set pins {}
    set arcs [dict create]
    set latest 0.0
    set pin ""
    set related ""
    set type ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            lappend pins $pin
            set type ""
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            dict lappend arcs $pin "$related $type"
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
        } elseif {$type in {rising_edge falling_edge} && [string match cell_* $table]
                && [regexp {^\s*(values\()?"([-0-9.,eE]+)"} $line -> head numbers]} {
            set latest [tcl::mathfunc::max $latest {*}[split $numbers ,]]
        }
    }
    close $channel
    dict set worst_output $file $latest
    set pins [lsort -unique $pins]
    set missing [lmap name $signal_pins { if {$name in $pins} continue; set name }]
    set extra [lmap name $pins { if {$name in $signal_pins} continue; set name }]
    verify [expr {![llength $missing] && ![llength $extra]}] \
        "pins [llength $pins], DEF signal pins [llength $signal_pins][expr {[llength $missing] ? ", missing [some $missing]" : ""}][expr {[llength $extra] ? ", not in the DEF [some $extra]" : ""}]"

    # clock pins, from the library as read
    set clock_pins [lsort [lmap lib_pin [get_lib_pins -of_objects $cell] {
        if {![get_property $lib_pin is_clock]} continue
        get_name $lib_pin
    }]]
    set unclocked [lmap {clock port} $clock_ports { if {$port in $clock_pins} continue; set port }]
    set others [lmap port $clock_pins { if {$port in [dict values $clock_ports]} continue; set port }]
    verify [expr {![llength $unclocked]}] \
        "clock pins [llength $clock_pins] for the constraints' [dict size $clock_ports] clocks[expr {[llength $unclocked] ? ", not clock pins: [some $unclocked]" : ""}][expr {[llength $others] ? " (also [join $others {, }])" : ""}]"

    # port arcs, each against the clock of the constraints
    set edges [dict create]
    foreach edge [get_timing_edges -of_objects $cell] {
        if {[regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $edge] -> from to]} { dict set edges "$from $to" 1 }
    }
    foreach {side clocks kinds} [list input $input_clocks {setup hold} output $output_clocks {edge}] {
        set lacking {}
        set count 0
        dict for {port names} $clocks {
            foreach clock [lsort -unique $names] {
                set from [dict get $clock_ports $clock]
                set types [lmap arc [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}] {
                    if {[lindex $arc 0] ne $from} continue
                    lindex $arc 1
                }]
                foreach kind $kinds {
                    incr count
                    if {![dict exists $edges "$from $port"] || ![llength [lsearch -all -glob $types *$kind*]]} {
                        lappend lacking "$port ($kind from $from)"
                    }
                }
            }
        }
        verify [expr {![llength $lacking]}] \
            "$side arcs [expr {$count - [llength $lacking]}] of $count ([join $kinds { and }] against each clock of the constraints)[expr {[llength $lacking] ? ", lacking [some $lacking]" : ""}]"
    }
    say [format "     latest clock-to-output %.1f ps" $latest]
}
set free [lmap name $signal_pins {
    if {[dict exists $input_clocks $name] || [dict exists $output_clocks $name]} continue
    set name
}]
say ""
say "not held to an arc: [llength $free] ports without a delay in the constraints ([some $free])"

# The corners must differ: with several loaded in one session, every model
# took the slow clock-to-output
if {[dict size $worst_output] == 3} {
    lassign [dict values $worst_output] slow typical fast
    say ""
    verify [expr {$slow > $typical && $typical > $fast}] \
        [format "latest clock-to-output falls from slow to fast: %.1f, %.1f, %.1f ps" $slow $typical $fast]
}

say ""
if {$failures} {
    say "verdict: FAIL, $failures lines marked FAIL"
    close $report
    error "$failures lines of the hand-off check are marked FAIL"
}
say "verdict: PASS"
close $report
