# Top pins
# Lane pins stand on the north edge right above the partition pin that they
# feed, so each joins its partition by a short straight M5 wire. The home
# ports, credit release and configuration response face the commit logic at
# the middle of the south edge, either side of core_clk.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]

# lanes, north
foreach bterm [$block getBTerms] {
    if {![string match {l[0-3]_rx_*} [$bterm getName]]} continue
    set found 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "wcob_link"} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_top] -force_to_die_boundary
        set found 1
    }
    if {!$found} { error "[$bterm getName] reaches no partition pin" }
}

# core clock, home ports, credit release and configuration response, south centre
set centre [expr {$die_width / 2.0}]
set half [expr {$commit_width / 2.0}]
place_edge_pins {core_rst_n core_clk test_mode} south [expr {$centre - 0.72}] [expr {$centre + 0.72}]
set west [concat home0_valid home0_ready [bus_bits home0_addr 32] [bus_bits home0_mask 32] \
    [bus_bits home0_data 256] credit_valid [bus_bits credit_source 4] [bus_bits credit_count 3]]
place_edge_pins $west south [expr {$centre - $half}] [expr {$centre - 1.0}]
set east [concat config_rsp_valid config_rsp_ready [bus_bits config_rsp_link 2] [bus_bits config_rsp_tag 8] \
    [bus_bits config_rsp_data 32] home1_valid home1_ready [bus_bits home1_addr 32] [bus_bits home1_mask 32] \
    [bus_bits home1_data 256]]
place_edge_pins $east south [expr {$centre + 1.0}] [expr {$centre + $half}]

# scan clock and enable, south east
set east_start [expr {$centre + $half + $group_width}]
place_edge_pins {scan_clk scan_en} south [expr {$east_start + 1.0}] [expr {$die_width - $core_left}]

# scan chains, south
# The partitions' chains come out right under the partition pins that they
# join, and the top's own chains near their flops (placed again once the
# chains are known). M7 keeps them off the tracks of the M5 pins.
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> kind chain]} continue
    set x [expr {$core_left + ($chain % 8 + 0.5) * $core_width / 8.0}]
    set net [$bterm getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[[[$iterm getInst] getMaster] getName] ne "wcob_link"} continue
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    place_pin -pin_name [$bterm getName] -layer M7 -location [list $x 0] -force_to_die_boundary
}
