# Top placement: global, scan stitch, repair, legalization

set level wcob
source flow/common.tcl
source flow/scan.tcl

read_libraries
read_macro_views
read_db $results/2_floorplan.odb
source flow/wcob/setup.tcl

# The repair that timing-driven placement runs at its timing iterations
# serves its estimates only. Kept, it came to 16,944 of release 1.0's 22,564
# repair cells, most of them placed on a spread that placement later left.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0

# scan chains
# All of the top's own flops are on core_clk, so its eight chains are
# simply eight strips of the die, west to east. The layout tool times the
# chain wires in functional mode too, so each chain's pins are moved under
# the middle of its strip before it is stitched.
set flops {}
dict for {clock insts} [scan_flops_by_clock] {
    set flops [concat $flops $insts]
}
set chains {}
set chain 0
foreach strip [scan_strips $flops 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $strip { microns [lindex [$inst getLocation] 0] }]] / [llength $strip]}]
    place_pin -pin_name scan_in\[$chain\] -layer M7 -location [list [expr {$x - 0.32}] 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M7 -location [list [expr {$x + 0.32}] 0] -force_to_die_boundary
    lappend chains [stitch_chain $chain [scan_chain_tail [scan_order $strip 5.0]]]
    incr chain
}

# The partitions' chains pass straight through, so the top's list holds
# them too, as chains 8 to 39 under each partition's name
set partition_chains [split [string trim [read [open build/wcob_link/3_place.chains]]] "\n"]
foreach link {0 1 2 3} {
    foreach line $partition_chains {
        set flops [lmap flop [lrange $line 1 end] { string cat u_link$link/ $flop }]
        lappend chains [concat [expr {8 + 8 * $link + [lindex $line 0]}] $flops]
    }
}
write_chains $results/3_place.chains $chains

# planned fanout trees
# Global placement runs its timing repair for estimates only and keeps none
# of it, so the nets of the largest fanout are still bare here. scan_en
# reaches every flop's scan enable from one port and gets a tree from that
# port, with leaves of 32 enables within 40 um and branches of 8. The word
# selects and enables of the link FIFOs and skid buffers reach one pin for
# each bit of a word (200 to 400 loads over up to 165 um). They get leaves of
# 40 loads within 60 um, which timing repair then sizes. Clock nets are left
# to the tree stage.
source flow/fanout_tree.tcl
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
puts "fanout tree: scan_en, [llength [$scan_en_net getITerms]] pins, [plan_fanout_tree $scan_en_net scan_en_tree 32 8 40 BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R] buffers"

# scan_en is constant in functional mode, yet timing repair at the tree stage
# hung 695 buffers below this tree's first branches in a first trial. The
# leaves and first branches meet their limits as planned, so the repairs
# leave them alone. The upper branches span up to the whole die, and design
# repair may buffer their wires.
foreach inst [$block getInsts] {
    if {[regexp {^scan_en_tree_[01]_[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
set wide {}
foreach net [$block getNets] {
    if {$net eq $scan_en_net || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} { set clock 1 }
    }
    if {$loads >= 200 && !$clock} { lappend wide $net }
}
foreach net $wide {
    set name [$net getName]
    puts "fanout tree: $name, [plan_fanout_tree $net [string map {\\ {} . _ [ _ ] _ / _} $name]_tree 40 8 60 BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R] buffers"
}

global_connect

# repair and legalize
estimate_parasitics -placement
repair_design_all
repair_timing -setup -setup_margin 20 -skip_size_down
detailed_placement
check_placement -verbose
check_supply_pins

# timing at the slow corner on estimated wires
estimate_parasitics -placement
report_clock_slack $results/3_place.slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/3_place.paths.txt
report_design_area > $results/3_place.area.txt

write_verilog $results/3_place.v
save_stage 3_place
