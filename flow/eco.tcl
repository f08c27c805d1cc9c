# ============================================================================
# eco.tcl : timing and electrical repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# Extraction and timing are repeated after the route, so they sit in procs.
# The SPEF is written and read back because timing straight after
# extract_parasitics in this session lacks the wire parasitics.
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_misses {label} {
    puts [format "eco: %-6s setup at slow WNS %.1f ps TNS %.1f ps, hold at fast WNS %.1f ps TNS %.1f ps,\
        %d slew and %d load violations" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Parasitics before the repair
# ----------------------------------------------------------------------------
extract_and_read $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
report_misses before
report_checks -path_delay max -corner slow -fields {slew capacitance} -digits 1 \
    > $::env(REPORTS_DIR)/eco_before_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $::env(REPORTS_DIR)/eco_before_hold.rpt

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_signature $net]
}
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# A net is changed where its pins differ from the snapshot or one of its
# cells was added, resized or moved. Its old wire is destroyed, so that the
# detailed router routes it again from the new global route.
set changed {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_signature $net]} {
        dict set changed $name 1
    }
}
set destroyed 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set cells_after [llength [$block getInsts]]
puts "eco: [expr {$cells_after - $cells_before}] cells added, $moved cells new, resized or moved,\
    [dict size $changed] nets changed, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed router routes every net that has a guide again, over its old
# wire, so nets that keep their wires lose their guides.
set kept 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    }
}
puts "eco: $kept nets keep their wires"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_placed.odb

# ----------------------------------------------------------------------------
# Detailed route of changed nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the ECO route"
}
set markers [drt::detailed_route_num_drvs]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log

# ----------------------------------------------------------------------------
# Parasitics after the repair
# ----------------------------------------------------------------------------
extract_and_read $::env(RESULTS_DIR)/5_2_route.spef
report_misses after
report_checks -path_delay max -corner slow -fields {slew capacitance} -digits 1 \
    > $::env(REPORTS_DIR)/eco_after_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $::env(REPORTS_DIR)/eco_after_hold.rpt
puts "eco: $markers router markers, [expr {$cells_after - $cells_before}] cells added,\
    [expr {[clock seconds] - $start}] s"

write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
