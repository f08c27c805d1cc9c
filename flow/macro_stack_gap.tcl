# ============================================================================
# macro_stack_gap.tcl : stacked macros held two M4 pitches apart
# ============================================================================

# The metadata macro of each link column stands on the cell-link macro with
# no gap. Its lowest output pin (rd_out[0], on M4) is 48 nm above its south
# edge, and the link macro below is a wide M4 obstruction up to that edge,
# where the kit asks 72 nm between wide and minimum-width M4. Run final11's
# router left its last two markers there, one at each link column (x 244.4
# and 255.4 um, y 44.2 um), through every pass: no wire can reach that pin.
#
# Moving the macro in the floorplan would re-run the global placer, and a
# trial that stacked every column with a 0.27 um gap moved its result:
# the tx_ready paths went from -48.8 to -121.0 ps after placement. So the
# macro is moved here, on the placed block, before the clock tree: two M4
# pitches (96 nm) north, which keeps its pins on the same M4 track offsets
# and leaves 144 nm between the pin's wire and the link macro. The rows
# stop 1 um short of every macro (the floorplan's row halo), so no cell
# stands in the way; the script stops if one does.
#
# The macro's power grid moves with it: its M4 to M5 vias sit on the
# macro's own M4 stripes, so they move by the same step, and its M5 straps
# are lengthened north by the step, so that they still meet the core's M6
# stripes at the M5 to M6 vias, which stay with the core's M6 and M7
# shapes over the macro. Any other power shape over it stops the script.
# pdngen is not run again, since
# it would lay the whole grid anew over the placed cells.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_step [expr {round(0.096 * $dbu)}]

proc stack_gap_boxes {box} {
    set found {}
    foreach name {VDD VSS} {
        set net [$::block findNet $name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
                if {[$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
                lappend found [list $swire $sbox]
            }
        }
    }
    return $found
}

set moved 0
foreach upper [$block getInsts] {
    if {[[$upper getMaster] getName] ne "fakeram7_256x34"} continue
    set box [$upper getBBox]
    # The macro below: a block whose north edge is this one's south edge and
    # whose span overlaps it.
    set lower ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || $inst eq $upper} continue
        set other [$inst getBBox]
        if {[$other yMax] == [$box yMin] && [$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
            set lower $inst
        }
    }
    if {$lower eq ""} continue

    # No cell may stand where the macro goes.
    set top [expr {[$box yMax] + $stack_step}]
    foreach inst [$block getInsts] {
        if {$inst eq $upper || [[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMin] < $top && [$cell yMax] > [$box yMax]} {
            error "macro_stack_gap: [$inst getName] stands above [$upper getName]"
        }
    }

    # The macro grid's shapes over the macro, read before it moves.
    set vias 0
    set straps 0
    set others {}
    foreach pair [stack_gap_boxes $box] {
        lassign $pair swire sbox
        set type [$sbox getWireShapeType]
        if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            if {$layers eq {M4 M5}} {
                lassign [$sbox getViaXY] x y
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $via $x [expr {$y + $stack_step}] $type
                incr vias
            } elseif {$layers ni {{M5 M6} {M6 M7}}} {
                lappend others "via $layers"
            }
        } else {
            set layer [$sbox getTechLayer]
            if {[$layer getName] eq "M5"} {
                set coords [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [expr {[$sbox yMax] + $stack_step}]]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $layer {*}$coords $type
                incr straps
            } elseif {[$layer getName] ni {M6 M7}} {
                lappend others "wire [$layer getName]"
            }
        }
    }
    if {[llength $others]} {
        error "macro_stack_gap: unexpected power shapes over [$upper getName]: [lsort -unique $others]"
    }
    if {$vias == 0 || $straps == 0} {
        error "macro_stack_gap: no macro grid found over [$upper getName] ($vias vias, $straps straps)"
    }

    set status [$upper getPlacementStatus]
    $upper setPlacementStatus PLACED
    $upper setLocation [$box xMin] [expr {[$box yMin] + $stack_step}]
    $upper setPlacementStatus $status
    incr moved
    puts [format "macro_stack_gap: %s moved %.3f um north off %s (%d M4-M5 vias moved, %d M5 straps lengthened)" \
        [$upper getName] [expr {$stack_step / double($dbu)}] [$lower getName] $vias $straps]
}
if {$moved != 2} {
    error "macro_stack_gap: expected 2 stacked metadata macros, moved $moved"
}
