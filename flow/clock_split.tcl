# ============================================================================
# clock_split.tcl : clock nets split where their sinks spread too far
# ============================================================================

# Gated branches of fewer than about 200 sinks get no sink clustering from
# the tree builder, so one buffer or gate can drive flops spread over 80 um,
# which gave 300 ps of clock slew at TT in run full5 (limit 60). Where the
# estimated slew at a net's sinks exceeds the limit, the sinks are cut in
# halves along the longer side until each group spans at most split_span,
# and each group after the first gets a copy of the driver, fed from the
# driver's own inputs. The copies stand at the same depth of the tree.
# The estimate reads about two thirds of sign-off's figure at TT on the
# worst pins of full5, hence the limit at the slow corner.
global block split_count
set block [ord::get_db_block]
set split_limit 40.0
set split_span [expr {25.0 * [$block getDbUnitsPerMicron]}]
if {![info exists split_count]} { set split_count 0 }

proc split_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc split_groups {iterms span} {
    set points {}
    foreach iterm $iterms { lappend points [list {*}[split_centre [list $iterm]] $iterm] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($dx <= $span && $dy <= $span) || [llength $iterms] < 2} { return [list $iterms] }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_groups [lrange $sorted $half end] $span]]
}

# A leaf whose register sinks span more than split_reach is split as well,
# whatever its estimate, since the router may still take it on M2 or M3.
set split_reach [expr {50.0 * [$block getDbUnitsPerMicron]}]

estimate_parasitics -placement
set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $slow_nets [$net getName]]} continue
    if {[get_property $pin slew_max] > $split_limit} {
        dict set slow_nets [$net getName] $net
        continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $split_reach} { dict set slow_nets [$net getName] $net }
}

set nets_split 0
set drivers_moved 0
foreach net [dict values $slow_nets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    set source [$driver getInst]
    if {![regexp {^(BUF|ICG|CKINV|INV)} [[$source getMaster] getName]]} continue
    set groups [split_groups $sinks $split_span]
    if {[llength $groups] < 2} {
        # One compact group with its buffer far away: the buffer moves to
        # the group, so that the long wire feeds one input pin instead of
        # the group's clock pins. (In run final4 u_egress.g_entry[1]'s
        # header registers at x 275, y 93 um hung on a BUFx12f at x 224,
        # y 61 um, 85 um away, and reached 64.3 ps at TT.)
        if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} continue
        lassign [split_centre $sinks] x y
        set box [$source getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $split_span} {
            $source setLocation $x $y
            incr drivers_moved
        }
        continue
    }
    incr nets_split
    lassign [split_centre [lindex $groups 0]] x y
    $source setLocation $x $y
    foreach group [lrange $groups 1 end] {
        incr split_count
        set copy [odb::dbInst_create $block [$source getMaster] clkbuf_split_$split_count]
        lassign [split_centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin [$source getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        set copy_net [odb::dbNet_create $block clknet_split_$split_count]
        $copy_net setSigType CLOCK
        foreach pin [$copy getITerms] {
            if {[$pin isOutputSignal]} { $pin connect $copy_net }
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
}
puts "clock_split: $nets_split clock nets split, $split_count copies in all, $drivers_moved buffers moved to their sinks"
global_connect
detailed_placement
estimate_parasitics -placement
