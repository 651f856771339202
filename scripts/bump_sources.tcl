# Supply sources of the top for sign-off, one point set per bump
# Bumps stand in a checkerboard, each rail's every 43.2 um along a row and
# offset by half that in the middle row, so that each rail has a bump about
# every 50 um. A bump's 16 um pad lands on every M9 strap of its rail under
# it, and each strap is fed at three points along the pad. The output is the
# [power.sources] table of signoff/wcob.toml.

set level wcob
source flow/common.tcl
read_libraries
read_macro_views
read_db [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/wcob/2_floorplan.odb"}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set pad 16.0

# bump rows: the outer rows of one rail line up with the middle row of the other
set rows {24.0 69.5 115.0}
set starts {VDD {8.76 30.36 8.76} VSS {27.76 6.16 27.76}}

proc strap_spans {net} {
    set spans {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lassign [box_um $box] left bottom right top
            lappend spans [list $left $right]
        }
    }
    lsort -unique $spans
}

set out [open [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/wcob/power_sources.toml"}] w]
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    set spans [strap_spans $net]
    if {![llength $spans]} { error "no M9 strap on $net" }
    set points {}
    foreach y $rows start [dict get $starts $net] {
        for {set x $start} {$x < $core_right} {set x [expr {$x + 43.2}]} {
            set landed 0
            foreach span $spans {
                lassign $span left right
                set low [expr {max($left, $x - $pad / 2.0)}]
                set high [expr {min($right, $x + $pad / 2.0)}]
                if {$high - $low < 0.5} continue
                set centre [format %.2f [expr {($low + $high) / 2.0}]]
                foreach dy {-6.0 0.0 6.0} {
                    lappend points [format {["M9", %s, %.1f]} $centre [expr {$y + $dy}]]
                }
                set landed 1
            }
            if {!$landed} { error "the $net bump at $x, $y lands on no strap" }
        }
    }
    puts $out "$net = \["
    foreach point $points { puts $out "    $point," }
    puts $out "\]"
}
close $out
