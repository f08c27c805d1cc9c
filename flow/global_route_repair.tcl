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
# Registers behind a split clock leaf fed over a long wire get more hold
# uncertainty for this repair only, a quarter of the launch-to-capture clock
# skew of their worst hold path. The clock split feeds each copy of a leaf
# buffer from the leaf's own input net, so where a leaf's sinks were
# spread, that net runs over 140 um on M5 and M6 to the copies (the egress
# entries' nets, 12 loads and 61 fF). Run final11's routed block read those
# branches later than this stage's estimate: its four hold misses at FF
# (-11.6 ps, u_pick.pick_dwords[1] to u_egress.g_entry[0].tail[1], and
# three like it) all capture behind such copies, 120 ps after launch, and
# final9's like path read +7.6 ps here against -20.8 ps at sign-off. The
# more of the two clock paths is not shared, the larger such an error can
# grow. A first form gave a fixed 20 ps to the registers whose skew was
# 80 ps or more; in run final12 this stage's estimate put only one of the
# 676 registers there (largest 96.4 ps), so the margin now follows the skew.
#
# There is no room for a margin across the block: 14,229 of final11's
# 38,593 hold endpoints at FF were under 20 ps, and 1,169 instances were
# left under the plan's limit. The pin uncertainty replaces the clock's for
# those pins, so it is the constraints' hold uncertainty plus the extra; it
# is taken off again before the stage writes its constraints.
set late_leaf_span 120.0
set late_leaf_share 0.25
set late_leaf_least 20.0
proc sdc_hold_uncertainty {} {
    set file [open $::env(TXARB_SDC)]
    set text [read $file]
    close $file
    if {![regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks core_clk\]} $text -> value]} {
        error "global_route_repair: no hold uncertainty for core_clk in $::env(TXARB_SDC)"
    }
    return $value
}
proc registers_below {net depth} {
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master] && $depth < 8} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend names {*}[registers_below $out [expr {$depth + 1}]] }
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            # The timer's names carry no backslash before brackets.
            lappend names [string map {\\ {}} [$inst getName]]
        }
    }
    return $names
}
proc late_leaf_registers {span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set feeds [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_split_* [$inst getName]]} continue
        set feed [[$inst findITerm A] getNet]
        set box [$feed getTermBBox]
        if {([$box dx] + [$box dy]) / double($dbu) > $span} { dict set feeds [$feed getName] $feed }
    }
    set names {}
    foreach feed [dict values $feeds] {
        foreach iterm [$feed getITerms] {
            if {![$iterm isInputSignal]} continue
            set out [[$iterm getInst] findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend names {*}[registers_below [$out getNet] 0]
        }
    }
    return [list [dict size $feeds] [lsort -unique $names]]
}
# Launch-to-capture clock skew of a register's worst hold path, or "" where
# that path starts at a port.
proc hold_path_skew {register} {
    set ends [get_pins -quiet [list $register/D $register/SI]]
    if {[llength $ends] == 0} { return "" }
    set path [lindex [find_timing_paths -path_delay min -to $ends] 0]
    if {$path eq ""} { return "" }
    set start [get_full_name [get_property $path startpoint]]
    set launch [get_pins -quiet [file dirname $start]/CLK]
    if {[llength $launch] == 0} { return "" }
    set capture [get_pins $register/CLK]
    return [expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}]
}
lassign [late_leaf_registers $late_leaf_span] late_feeds late_candidates
if {[llength $late_candidates] == 0} {
    error "global_route_repair: no register behind a split leaf fed over $late_leaf_span um"
}
set late_registers {}
set late_extras {}
set hold_uncertainty [sdc_hold_uncertainty]
foreach register $late_candidates {
    set skew [hold_path_skew $register]
    if {$skew eq "" || $skew < $late_leaf_least} continue
    set extra [expr {$late_leaf_share * $skew}]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] [get_pins $register/CLK]
    lappend late_registers $register
    lappend late_extras $extra
}
if {[llength $late_extras]} {
    set late_most [tcl::mathfunc::max {*}$late_extras]
    set late_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$late_extras]] / [llength $late_extras]}]
} else {
    set late_most 0
    set late_mean 0
}
puts [format "global_route_repair: %d registers behind %d split leaf feeds over %.0f um, %d with a hold path skew of %.0f ps or more get %.0f%% of it as extra hold uncertainty (mean %.1f ps, largest %.1f ps)" \
    [llength $late_candidates] $late_feeds $late_leaf_span [llength $late_registers] $late_leaf_least \
    [expr {100 * $late_leaf_share}] $late_mean $late_most]
repair_timing_helper -hold -verbose
set late_worst 1e9
foreach register $late_registers {
    foreach pin [get_pins -quiet [list $register/D $register/SI]] {
        set late_worst [expr {min($late_worst, [get_property $pin slack_min])}]
    }
}
if {[llength $late_registers]} {
    puts [format "global_route_repair: worst hold slack at those registers with the extra %.1f ps" $late_worst]
    unset_clock_uncertainty -hold [get_pins [lmap register $late_registers {string cat $register /CLK}]]
}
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
