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

# SRAM input drivers and link FIFOs
# These are left to the placer. Held in the channel that the SRAM pins face,
# the write muxes pulled all four link FIFO heads into every channel. A
# region that held the FIFO heads and write muxes together at the middle of
# the commit area made the route no better and cost 30 ps of slack, because
# the bank grants then run from the middle to the far macros.
