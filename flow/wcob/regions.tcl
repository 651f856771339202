# Top placement guides

# south corners
# The strip is only about a third full, so the placer spreads the top's
# logic over all of it and pulls each link FIFO towards its own partition.
# The link FIFOs then meet the bank arbiters nowhere, and the write crossbar
# crosses the die twice. Blocking the south corners outside the SRAM groups
# keeps the logic in the band under the partitions, the channels and the
# commit area between the SRAM groups.

set band_bottom [expr {$core_bottom + $plan(sram_height)}]
set west_end [expr {$centre - $commit_width / 2.0 - $group_width - 1.08}]
set east_start [expr {$centre + $commit_width / 2.0 + $group_width + 1.08}]
set core_right [microns [$core xMax]]
set dbu [$block getDbUnitsPerMicron]
foreach {left right} [list $core_left $west_end $east_start $core_right] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($band_bottom * $dbu)}]]
    # Soft, so that the taps in these rows stay legal
    $blockage setSoft
}

# SRAM input drivers
# The write data muxes would sit by the link FIFO heads, from where their
# outputs run round the macros to the pins late in the cycle. Held in the
# channel that the SRAM's pins face, the muxes wait there for the late bank
# grant, while the FIFO data crosses early. Both SRAMs that face one channel
# share its region.
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram7_256x256 fakeram_256x64}} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    if {[$inst getOrient] eq "MY"} {
        set channel_left [expr {$right + 1.08}]
    } else {
        set channel_left [expr {$left - $logic_channel + 1.08}]
    }
    set name channel[expr {round($channel_left)}]
    if {![dict exists $groups $name]} {
        set region [odb::dbRegion_create $block $name]
        set box [list $channel_left $core_bottom [expr {$channel_left + $logic_channel - 2.16}] $band_bottom]
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
        dict set groups $name [odb::dbGroup_create $region $name]
    }
    set group [dict get $groups $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
            $group addInst $cell
        }
    }
}
