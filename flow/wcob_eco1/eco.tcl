# Release 1.2 functional ECO on release 1.1's routed top

set level wcob_eco1
source flow/common.tcl
source flow/wcob/corners.tcl
source flow/wcob_eco1/route.tcl

read_corner_libraries
read_db build/wcob/final.odb
set ::clock_tree_built 1
source flow/wcob/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

global_route -start_incremental
set block [ord::get_db_block]
set database [ord::get_db]
set start_cells [llength [$block getInsts]]
set eco_cells {}
set touched {}

# patch procedures
# The planned trees' nets are dont_touch, which also bars new pins on them,
# so each connection lifts the hold for a moment.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Net names that the patch makes start with eco1_. Every other name must
# already be in the database, so a name that the netlist spells differently
# stops the run here instead of leaving a floating pin.
proc eco_net {name} {
    global block touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco1_* $name]} { error "eco: net $name is not in the database" }
        set net [odb::dbNet_create $block $name]
    }
    lappend touched $net
    return $net
}

proc eco_cell {name master args} {
    global block database eco_cells
    set inst [odb::dbInst_create $block [$database findMaster $master] $name]
    foreach pair $args {
        lassign $pair pin net
        connect_held [$inst findITerm $pin] [eco_net $net]
    }
    lappend eco_cells $inst
}

# A register keeps its RTL name, with the brackets escaped as in the
# database's other register names, so that the netlist and parasitics
# writers keep the name whole instead of reading a bus bit.
proc eco_register {name master data output} {
    global block database eco_cells new_registers
    set name [string map [list \[ \\\[ \] \\\]] $name]
    set inst [odb::dbInst_create $block [$database findMaster $master] $name]
    connect_held [$inst findITerm D] [eco_net $data]
    connect_held [$inst findITerm QN] [eco_net $output]
    lappend eco_cells $inst
    lappend new_registers $inst
}

proc eco_rewire {name pin net} {
    global block touched
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: instance $name is not in the database" }
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    connect_held $iterm [eco_net $net]
}

# the patch
set new_registers {}
source $results/patch.tcl
puts "eco: [llength $eco_cells] cells from the patch, [llength $new_registers] of them registers"

# dead logic
# Gates whose outputs no longer reach a load are removed, round by round,
# until none is left. Registers, macros, clock cells and physical cells stay.
set swept {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {$outputs == 0 || $used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
        }
        lappend swept [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        set found 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set report [open $results/eco.swept.txt w]
foreach item $swept { puts $report [join $item " "] }
close $report
puts "eco: [llength $swept] dead cells removed"

# first places of the new cells
# Each new cell goes to the centre of the cells it connects to, with the new
# ones taken from the previous pass, so that chains of new gates settle
# between their ends.
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    lassign [$inst getLocation] x y
    return [list $x $y]
}
foreach inst $eco_cells { $inst setPlacementStatus NONE }
set places [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $eco_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set other_inst [$other getInst]
                if {[dict exists $places [$other_inst getName]]} {
                    lassign [dict get $places [$other_inst getName]] x y
                } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
                    lassign [$other_inst getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# clock of the new registers
# The new flops hang on the nearest core_clk leaf that is not behind a clock
# gate and has room for them, beside that leaf's own registers.
proc behind_gate {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
        set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return 0
}
set register_x {}
set register_y {}
foreach inst $new_registers {
    lassign [dict get $places [$inst getName]] x y
    lappend register_x $x
    lappend register_y $y
}
set centre_x [expr {[tcl::mathop::+ {*}$register_x] / double([llength $register_x])}]
set centre_y [expr {[tcl::mathop::+ {*}$register_y] / double([llength $register_y])}]
set sink_counts {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    lappend sink_counts [llength [[[$inst findITerm Y] getNet] getITerms]]
}
set room [tcl::mathfunc::max {*}$sink_counts]
set best ""
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] - 1 + [llength $new_registers] > $room} continue
    if {[behind_gate [[$inst findITerm A] getNet]]} continue
    set core 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set core 1 }
    }
    if {!$core} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $net] }
}
if {$best eq ""} { error "eco: no clock leaf has room for [llength $new_registers] registers" }
lassign $best distance leaf leaf_net
lassign [$leaf getLocation] leaf_x leaf_y
puts [format "eco: new registers on %s (%d sinks, room for %d), %.1f um from their centre" [$leaf_net getName] \
    [expr {[llength [$leaf_net getITerms]] - 1}] $room [expr {$distance / 1000.0}]]
set column 0
foreach inst $new_registers {
    connect_held [$inst findITerm CLK] $leaf_net
    dict set places [$inst getName] [list [expr {$leaf_x + 1080 * ($column % 4)}] [expr {$leaf_y + 270 * ($column / 4)}]]
    incr column
}
lappend touched $leaf_net

# scan
# The new flops join the chain link nearest to them: the scan input of the
# flop after the link takes the last new flop, and the new flops follow each
# other from the link's start. The scan enable comes from the nearest branch
# of the scan_en tree.
set best ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set from ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set from $iterm }
    }
    if {$from eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $si $net [$inst findITerm SE]] }
}
lassign $best distance link_end link_net enable_pin
set enable_net [$enable_pin getNet]
set previous $link_net
foreach inst $new_registers {
    connect_held [$inst findITerm SI] $previous
    connect_held [$inst findITerm SE] $enable_net
    set previous [[$inst findITerm QN] getNet]
}
$link_end disconnect
connect_held $link_end $previous
lappend touched $link_net $enable_net
puts "eco: chain link [$link_net getName] into [[$link_end getInst] getName] takes the [llength $new_registers] new flops"

# placement
# Fillers come out and go back after legalization, and every start cell is
# locked, so only the new cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $eco_cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect

# routing of the touched nets
foreach net [lsort -unique $touched] {
    if {[catch {$net getWire} wire] || $wire eq "NULL"} continue
    odb::dbWire_destroy $wire
}
global_route -end_incremental
repair_antennas
route_touched $results/6_patch.drc.rpt

extract_for_timing
report_stage $results/6_patch "patched and routed"
puts "eco: [llength [$block getInsts]] cells against $start_cells at the start"
save_stage 6_patch
