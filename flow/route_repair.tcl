# ============================================================================
# route_repair.tcl : reroute the nets around the last router markers
# ============================================================================

# The detailed routes of runs mend1 and mend3 ended with their markers packed
# in one pin-access window. The nets of that window are unrouted and routed
# again from their global guides, which gives the router a fresh start where
# it had stalled, while the wires elsewhere stay as they are unless the router
# rips them up. Every net with a pin or a wire within a margin of a marker is
# taken, for at most two rounds while the count falls. Beyond 500 markers the
# route is left as it is, since the cause is then not local. The router's own
# result is kept first as 5_2_route_pre_repair.odb.
set repair_report $::env(REPORTS_DIR)/5_route_drc.rpt
set repair_margin 1.5
set repair_rounds 2
set repair_limit  500

# Marker boxes in DBU, from the router's report
proc repair_markers {report} {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                               [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        }
    }
    close $file
    return $boxes
}

proc repair_touches {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1}]
}

# A wire segment runs between two points of one path
proc repair_wire_near {wire boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last eq {}} {
                set last $point
            }
            lassign $last x1 y1
            lassign $point x2 y2
            foreach box $boxes {
                if {[repair_touches $box [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]} {
                    return 1
                }
            }
            set last $point
        }
    }
}

# Signal nets with a pin or a wire within the margin of a marker
proc repair_nets {boxes margin} {
    set block [ord::get_db_block]
    set grow [expr {round($margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set grown {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend grown [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set near 0
        foreach iterm [$net getITerms] {
            set rect [[$iterm getInst] getBBox]
            foreach box $grown {
                if {[repair_touches $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
                    set near 1
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {!$near} {
            set near [repair_wire_near $wire $grown]
        }
        if {$near} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

set repair_boxes [repair_markers $repair_report]
set repair_count [llength $repair_boxes]
puts "route_repair: $repair_count markers after the detailed route"
if {$repair_count > $repair_limit} {
    puts "route_repair: more than $repair_limit markers, no repair"
    set repair_rounds 0
} elseif {$repair_count > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_repair.odb
}

for {set round 1} {$round <= $repair_rounds && $repair_count > 0} {incr round} {
    set nets [repair_nets $repair_boxes $repair_margin]
    puts "route_repair: round $round unroutes [llength $nets] nets around $repair_count markers"
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    file copy -force $repair_report $::env(REPORTS_DIR)/5_route_drc_round$round.rpt
    detailed_route {*}$::all_args
    set boxes [repair_markers $repair_report]
    puts "route_repair: round $round leaves [llength $boxes] markers"
    if {[llength $boxes] >= $repair_count} {
        break
    }
    set repair_boxes $boxes
    set repair_count [llength $boxes]
}
