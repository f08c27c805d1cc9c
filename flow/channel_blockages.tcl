# ============================================================================
# channel_blockages.tcl : soft blockages at the macro channel mouths, and no
#                         rows at the west corner of the macro row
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

# Below the mouth, each channel gets a partial blockage that caps the global
# placer's density there. In run final8 the channels held 1,800 to 2,800
# cells each, among them window, egress and pick logic with no pin on the
# macros beside them, and the wires from the west logic to those cells crossed
# the macro columns on M6, where 605 of the 619 router markers left after
# the tenth pass lay. A cap of 25% on the placement of final8's floorplan
# left 641 cells in the register-file channel (2,319 before, none of the
# window), 198 in the link channel (1,722), 548 in the header channel (1,372)
# and 544 to 611 in the payload channels (1,501 to 1,597), for 4.8% more
# wire length after global placement. Legalization and repair may still use
# the channels, which leaves them room for the hold buffers at the macro pins.
set channel_density 25
set partial 0
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lassign $west -> west_x1 west_top
    lassign $east east_x0 -> east_top
    if {$east_x0 - $west_x1 < 2 * $halo * $dbu} continue
    set top [expr {min($west_top, $east_top) - round($mouth_depth * $dbu)}]
    set core_y0 [[$block getCoreArea] yMin]
    set blockage [odb::dbBlockage_create $block \
        [expr {$west_x1 + round($halo * $dbu)}] $core_y0 \
        [expr {$east_x0 - round($halo * $dbu)}] $top]
    $blockage setMaxDensity $channel_density
    incr partial
}
puts "channel_blockages: $partial channels capped at $channel_density% placement density"

# The gap between two stacked macros of a column (floorplan.tcl spreads the
# regfile columns to the row's height) is a crossing for the wires of the
# channel beside it, so a soft blockage keeps the global placer out of it too.
set gaps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set above ""
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock] || $other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
        if {[$other_box yMin] < [$box yMax]} continue
        if {$above eq "" || [$other_box yMin] < [$above yMin]} { set above $other_box }
    }
    if {$above eq "" || [$above yMin] - [$box yMax] < 4 * $halo * $dbu} continue
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin], [$above xMin])}] [expr {[$box yMax] + round($halo * $dbu)}] \
        [expr {min([$box xMax], [$above xMax])}] [expr {[$above yMin] - round($halo * $dbu)}]]
    $blockage setSoft
    incr gaps
}
puts "channel_blockages: $gaps gaps between stacked macros"

# ----------------------------------------------------------------------------
# The west end of the macro row
# ----------------------------------------------------------------------------
# The north-west corner of the first column (the queue register files) is
# where the open logic meets the macros' M1 to M4 obstruction. (In run final4
# that column was the lowest of the row, 67.2 um tall; it now ends level with
# the row, floorplan.tcl.) Wires from the west that run east on M2 and M4 below
# the column's top must climb to M6 or turn north round this corner. In run
# final4 the tree placed thirteen BUFx12f clock buffers within 8 x 11 um
# there (the fourth-level branches of the window entries' gated trees, and
# split copies), and 961 of the 977 router markers after pass 6 and all 116
# DRC markers lay within x 200-225, y 60-80 um, most of them within
# x 202-208, y 67-76 um. The rows are cut out of the corner, as round a
# macro, so that no cell stands there and its tracks serve the wires that
# pass it; the tap step then closes the cut rows with end taps. (A hard
# placement blockage there took in taps of the tap step, and the placement
# check stopped run final5.)
set corner_west  8.0
set corner_east  8.0
set corner_south 6.0
set corner_north 8.0
lassign [lindex $columns 0] first_x0 -> first_top
set cut_x0 [expr {$first_x0 - round($corner_west * $dbu)}]
set cut_x1 [expr {$first_x0 + round($corner_east * $dbu)}]
set cut_y0 [expr {$first_top - round($corner_south * $dbu)}]
set cut_y1 [expr {$first_top + round($corner_north * $dbu)}]
set rows_cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} continue
    if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    # Sites wholly west of the cut, and the first site wholly east of it
    set west_count [expr {($cut_x0 - $origin_x) / $spacing}]
    set east_first [expr {($cut_x1 - $origin_x + $spacing - 1) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
        odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $direction \
            [expr {min($west_count, $count)}] $spacing
    }
    if {$east_first < $count} {
        odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_first * $spacing}] \
            $origin_y $orient $direction [expr {$count - $east_first}] $spacing
    }
    incr rows_cut
}
puts [format "channel_blockages: %d rows cut at the row's west corner, x %.1f-%.1f y %.1f-%.1f um" \
    $rows_cut [expr {$cut_x0 / double($dbu)}] [expr {$cut_x1 / double($dbu)}] \
    [expr {$cut_y0 / double($dbu)}] [expr {$cut_y1 / double($dbu)}]]
