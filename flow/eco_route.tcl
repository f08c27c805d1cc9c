# ============================================================================
# eco_route.tcl : timing repair on the routed block and incremental route
# ============================================================================

# Runs as the flow's hook after detailed routing, with the routed block in
# memory. The repair during global routing is skipped, because at this size
# it ran for hours, so the routed block is extracted here, repaired for setup
# and hold, and only the changed nets are routed again.
global all_args
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_2_eco_before.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that the repair neither adds nor resizes are locked, so that
# legalization moves only the changed ones.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# The route stage drops the flow's margins, so they are given here: the hold
# margin of the tree's repair, and no setup margin on extracted parasitics.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
puts "eco_route: [llength $changed] cells added or resized, [dict size $nets] nets routed again"
detailed_route {*}$all_args

# Rerouted nets can break the antenna rules again.
if {[repair_antennas]} {
    detailed_route {*}$all_args
}
