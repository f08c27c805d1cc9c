# ============================================================================
# channel_blockages.tcl : soft blockages at the macro channel mouths
# ============================================================================

# Global placement would fill the channels between macro pairs up to their
# mouths, where the wires to the north band turn, and leave no room for the
# hold buffers that repair puts next to the macro pins. A soft blockage over
# the top of each channel keeps the global placer out; legalization and
# repair may still use it.
set block [ord::get_db_block]
set mouth_depth 6.0
set halo 1.0
set dbu [$block getDbUnitsPerMicron]

# Macro columns from west to east: {x0 x1 top}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set top [$box yMax]
    set merged 0
    set index 0
    foreach column $columns {
        lassign $column c0 c1 ctop
        if {$x0 < $c1 && $x1 > $c0} {
            lset columns $index [list [expr {min($c0, $x0)}] [expr {max($c1, $x1)}] [expr {max($ctop, $top)}]]
            set merged 1
            break
        }
        incr index
    }
    if {!$merged} { lappend columns [list $x0 $x1 $top] }
}
set columns [lsort -integer -index 0 $columns]

set count 0
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lassign $west -> west_x1 west_top
    lassign $east east_x0 -> east_top
    if {$east_x0 - $west_x1 < 2 * $halo * $dbu} continue
    set top [expr {min($west_top, $east_top)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {$west_x1 + round($halo * $dbu)}] [expr {$top - round($mouth_depth * $dbu)}] \
        [expr {$east_x0 - round($halo * $dbu)}] $top]
    $blockage setSoft
    incr count
}
puts "channel_blockages: $count channel mouths"
