# Planned buffer trees for nets of very high fanout
#
# A net's loads are found by query on the placed design and cut into groups
# by place: each cut halves a group at its median across the longer side,
# until a group holds no more than a leaf's share of loads. A leaf buffer
# stands at the middle of its group, and the leaf buffers are grouped the
# same way, a branch's share at a time, until one buffer is left, which the
# net's own driver keeps. Placement legalizes the buffers afterwards.

# Pin place in um, the middle of the instance for a pin of a cell and the
# pin's own middle for one of a block or a macro
proc fanout_pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of items {object x y} of at most size each and at most span um
# across on the longer side, by median cuts
proc fanout_groups {items size span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span || [llength $items] < 2} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    # Cut at a multiple of the group size, so that the groups come out full
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set half [expr {(($groups + 1) / 2) * $size}]
    if {$half >= [llength $items]} { set half [expr {[llength $items] / 2}] }
    concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [fanout_groups [lrange $sorted $half end] $size $span]
}

# A place on a macro moves to the nearest point just off its edge, so that
# legalization does not carry a repeater far from its line
proc fanout_clear_of_macros {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_um [$inst getBBox]] left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] [expr {$left - 1.0}] $y] [list [expr {$right - $x}] [expr {$right + 1.0}] $y] \
            [list [expr {$y - $bottom}] $x [expr {$bottom - 1.0}]] [list [expr {$top - $y}] $x [expr {$top + 1.0}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
    list $x $y
}

proc fanout_centre {items} {
    set n [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $n}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $n}]
    list $x $y
}

# One buffer at (x, y) that drives the given input pins; it returns its input pin
proc fanout_buffer {name master x y loads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    foreach iterm $loads { $iterm connect $net }
    $inst findITerm A
}

# Repeaters every 100 um from (x, y) towards an input pin at (to_x, to_y),
# named name_1 and on; it returns the input pin to drive and the number of
# repeaters
proc fanout_chain {name master x y input to_x to_y} {
    set steps [expr {int(ceil((abs($to_x - $x) + abs($to_y - $y)) / 100.0))}]
    set count 0
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set at_x [expr {$x + ($to_x - $x) * $step / double($steps)}]
        set at_y [expr {$y + ($to_y - $y) * $step / double($steps)}]
        lassign [fanout_clear_of_macros $at_x $at_y] at_x at_y
        set input [fanout_buffer ${name}_$step $master $at_x $at_y [list $input]]
        incr count
    }
    list $input $count
}

# Builds the tree of one net. leaf and branch are the most loads of a leaf
# buffer and of a branch buffer, and span the widest group of a leaf in um.
# The first branches group within three times that span. Higher branches,
# whose groups lie further apart, drive two each, and a child more than
# 100 um away gets repeaters on its way, so that no branch drives a long
# wire. The masters are the leaf's and the branches' cells. It returns the
# number of buffers.
proc plan_fanout_tree {net prefix leaf branch span leaf_master branch_master} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend items [concat [list $iterm] [fanout_pin_place $iterm]]
    }
    if {[llength $items] <= $leaf} { return 0 }
    set count 0
    set level 0
    set size $leaf
    set master $leaf_master
    set reach $span
    while {[llength $items] > 1} {
        set next {}
        set index 0
        foreach group [fanout_groups $items $size $reach] {
            lassign [fanout_centre $group] x y
            set name ${prefix}_${level}_$index
            set loads {}
            set child 0
            foreach item $group {
                lassign $item input to_x to_y
                lassign [fanout_chain ${name}_c$child $master $x $y $input $to_x $to_y] input repeaters
                lappend loads $input
                incr count $repeaters
                incr child
            }
            set input [fanout_buffer $name $master $x $y $loads]
            $input connect $net
            lappend next [list $input $x $y]
            incr index
            incr count
        }
        set items $next
        set master $branch_master
        set size [expr {$level ? 2 : $branch}]
        set reach [expr {$level ? 2 * $reach : 3 * $span}]
        incr level
    }

    # A port's net is driven from inside the block by a buffer beside the
    # pin, with its repeaters on the way to the tree's root
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        set core [[ord::get_db_block] getCoreArea]
        set pin_x [microns [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]]
        set pin_y [microns [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]]
        lassign [lindex $items 0] input root_x root_y
        lassign [fanout_chain ${prefix}_port $branch_master $pin_x $pin_y $input $root_x $root_y] input repeaters
        set input [fanout_buffer ${prefix}_port $branch_master $pin_x $pin_y [list $input]]
        $input connect $net
        incr count [expr {$repeaters + 1}]
    }
    return $count
}
