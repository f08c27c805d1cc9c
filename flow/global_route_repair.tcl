# ============================================================================
# global_route_repair.tcl : slew and load repair on global-route parasitics
# ============================================================================

# The tree's repair saw placement parasitics only, with one average layer.
# Long nets routed on M2 and M3 then broke the slew limit by up to 1.9 ns in
# run full5. This repair reads the global routes layer by layer. Setup stays
# with the tree's repair: a setup repair inside the incremental route
# stopped run final1 with GRT-0228 (an edge usage of 65,535), after it had
# moved the worst slack only from -195.7 to -174.9 ps.
#
# Hold is repaired here once more, against the slow and the fast corner.
# Run final4 met hold with 5.0 ps after the tree on placement parasitics,
# left -14.7 ps after this stage's slew repair, and signed off at -4.7 ps
# at SS and -18.1 ps at FF (400 endpoints at FF), with nothing repairing hold
# after the tree. (The stock repair here took 25 minutes in run full2 for
# setup and hold on 3,810 endpoints; final4's misses are a tenth of those.)
#
# The wire-length cap follows from the M2 RC (46 ohm/um, 0.185 fF/um): a
# BUFx4 of about 1.2 kOhm sees an Elmore slew of about 190 ps over 120 um.
set max_wire_length 120

# The fanout count crashed the timer here while the constraints set no
# fanout limit, so only slew and load are counted.
proc grt_violations {} {
    set counts {}
    foreach check {slew capacitance} {
        lappend counts max_$check [sta::max_${check}_violation_count]
    }
    set clock_pins 0
    set worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 40.0} { incr clock_pins }
    }
    lappend counts clock_pins_over_40ps $clock_pins worst_clock_slew [format %.1f $worst]
    return $counts
}

estimate_parasitics -global_routing
puts "global_route_repair: before [grt_violations]"
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Slew, load and fanout
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -max_wire_length $max_wire_length \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
puts "global_route_repair: after slew repair [grt_violations]"
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
repair_timing_helper -hold -verbose
detailed_placement
global_route -end_incremental -allow_congestion \
    {*}[expr {$::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}] \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair_design.rpt

estimate_parasitics -global_routing
puts "global_route_repair: after [grt_violations]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
