# ============================================================================
# gate_padding.tcl : clock gates and their root buffers spread and padded
# ============================================================================

# The tree builder moves each clock gate, and the root buffer of its gated
# tree beside it, towards the centre of the gate's sinks. The class buffer
# entries share one area: each entry's 164 to 186 gated flops lie over
# x 30 to 240 um and the whole height of the die, so all 24 of their gates
# get the same centre. Run final9's tree put the 24 gates and their root
# buffers into about 9 x 3 um at x 132-141, y 59-62 um, where 149 of the
# router's 153 markers after its last pass lay (the same happened to run
# final8's gates at x 173-176 um).
#
# Run final10 padded each gate and root buffer by 80 sites a side where the
# tree had put it. The gates then stood in columns, one row above another
# (59 of the 85 gates and root buffers within 2 um of another), and their
# padding took 33% of the row length of x 128-138, y 54-66 um, so the
# logic beside them (the DRR context register and its multiplexers) was
# packed: on the routed block 16% of the row length there was free and not
# padding, against 43% and 53% in tiles of like cell density elsewhere, and
# 58% of its cells abutted the cell to their west (37% and 38%). 92 of the
# 98 router markers at sign-off lay there.
#
# So each gate is first moved, with its root buffers, to the nearest point
# of a grid around its place where no earlier gate stands within
# gate_spacing in x and in y (gates in name order, moves at whole grid steps
# of gate_spacing, not onto a macro), and the padding is kept small. Only
# the gates' own places change: the root net spans the gate's sinks over
# some hundred um, so a move of a few grid steps changes little of the
# tree's delay, and the repair after the tree sees the new places.
#
# The first-level buffers of the gated trees are spread on the same grid.
# The window buffers' 24 entry trees span the same sinks, so the tree
# builder put the first-level buffer of each (a BUFx12f) at the same centre:
# in run mend1 24 of them stood in 8 x 6 um at x 119-127, y 56-62 um, and
# 833 of the 1,708 router markers after pass 5 lay in the 15 x 10 um
# around them, on M2 to M4.
global block gate_padding gate_padding_count gate_moves gate_spacing core macro_boxes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_padding 20
set gate_spacing [expr {round(5.0 * $dbu)}]
set gate_rings 6
set macro_halo [expr {round(2.0 * $dbu)}]

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}

# Gates and their root buffers, by gate name
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set roots {}
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
        foreach iterm [$gclk getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkbuf_0_* [$load getName]]} {
                lappend roots $load
            }
        }
    }
    lappend gates [list [$inst getName] $inst $roots]
}
set gates [lsort -index 0 $gates]

# First-level buffers of the gated trees, by name
set branches {}
foreach entry $gates {
    foreach root [lindex $entry 2] {
        set net [[$root findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkbuf_1_* [$load getName]]} {
                lappend branches [list [$load getName] $load {}]
            }
        }
    }
}
set branches [lsort -index 0 -unique $branches]

proc gate_spot_free {x y taken} {
    global gate_spacing core macro_boxes
    if {$x < [$core xMin] || $x > [$core xMax] - $gate_spacing} { return 0 }
    if {$y < [$core yMin] || $y > [$core yMax] - $gate_spacing} { return 0 }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $gate_spacing > $x0 && $x < $x1 && $y + $gate_spacing > $y0 && $y < $y1} { return 0 }
    }
    foreach spot $taken {
        if {abs([lindex $spot 0] - $x) < $gate_spacing && abs([lindex $spot 1] - $y) < $gate_spacing} { return 0 }
    }
    return 1
}

set taken {}
set gate_moves 0
set largest 0
foreach entry [concat $gates $branches] {
    lassign $entry name inst roots
    lassign [$inst getLocation] x y
    set best ""
    for {set ring 0} {$ring <= $gate_rings && $best eq ""} {incr ring} {
        # Points of this ring, nearest first
        set points {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                lappend points [list [expr {$i * $i + $j * $j}] $i $j]
            }
        }
        foreach point [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $points]]] {
            lassign $point -> i j
            set nx [expr {$x + $i * $gate_spacing}]
            set ny [expr {$y + $j * $gate_spacing}]
            if {[gate_spot_free $nx $ny $taken]} {
                set best [list $nx $ny]
                break
            }
        }
    }
    if {$best eq ""} {
        # No free point within the rings: the gate stays where the tree put it.
        lappend taken [list $x $y]
        continue
    }
    lassign $best nx ny
    lappend taken $best
    if {$nx == $x && $ny == $y} continue
    set dx [expr {$nx - $x}]
    set dy [expr {$ny - $y}]
    foreach cell [list $inst {*}$roots] {
        lassign [$cell getLocation] cx cy
        $cell setLocation [expr {$cx + $dx}] [expr {$cy + $dy}]
    }
    incr gate_moves
    set largest [expr {max($largest, abs($dx) + abs($dy))}]
}
puts [format "gate_padding: %d of %d clock gates and first-level buffers moved, largest move %.1f um" \
    $gate_moves [expr {[llength $gates] + [llength $branches]}] [expr {$largest / double($dbu)}]]

set padded {}
foreach entry [concat $gates $branches] {
    lassign $entry name inst roots
    foreach cell [list $inst {*}$roots] {
        lappend padded [sta::find_instance [string map {"\\" ""} [$cell getName]]]
    }
}
set_placement_padding -instances $padded -left $gate_padding -right $gate_padding
set gate_padding_count [llength $padded]
