# ============================================================================
# check_instances.tcl : instance count of the routed txarb block
# ============================================================================

# Usage: openroad -exit scripts/check_instances.tcl, from the project root.
# RESULTS_DIR is the flow's results folder, CHECK_ODB the routed database in
# it. A missed target exits 1, unless signoff/pending (PENDING_FILE names
# another file) lists it under the key instances, when it prints OPEN; a
# listed key whose target is met exits 1 too.
set results build/flow/results/asap7/txarb/base
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} { set results $::env(RESULTS_DIR) }
set odb 6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} { set odb $::env(CHECK_ODB) }
read_db $results/$odb

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------
# The plan counts instances without fill, tap and decap, macros included.
set kinds {logic 0 macro 0 fill 0 decap 0 tap 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
        BLOCK        { dict incr kinds macro }
        CORE_WELLTAP { dict incr kinds tap }
        CORE_SPACER  { dict incr kinds [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}] }
        default      { dict incr kinds logic }
    }
}
set total [tcl::mathop::+ {*}[dict values $kinds]]
set counted [expr {[dict get $kinds logic] + [dict get $kinds macro]}]
puts [format "check_instances: %s holds %d instances: %d logic cells, %d macros, %d fill, %d decap, %d tap" \
    $odb $total {*}[dict values $kinds]]

# ----------------------------------------------------------------------------
# Growth from synthesis
# ----------------------------------------------------------------------------
set synth [odb::dbDatabase_create]
odb::read_db $synth $results/1_synth.odb
set synthesized [llength [[[$synth getChip] getBlock] getInsts]]
puts [format "check_instances: %d synthesized instances, %+.1f%% to %s" \
    $synthesized [expr {100.0 * ($counted - $synthesized) / $synthesized}] $odb]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Planned size and margin of the implementation plan, section 6. The margin
# covers the clock tree, the repair and the hold buffers added after
# synthesis. PLANNED_INSTANCES replaces the planned size to test the check.
set planned 107325
if {[info exists ::env(PLANNED_INSTANCES)] && $::env(PLANNED_INSTANCES) ne ""} {
    set planned $::env(PLANNED_INSTANCES)
}
set margin_pct 15
set limit [expr {int($planned * (100 + $margin_pct) / 100.0)}]
set met [expr {$counted <= $limit}]
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} { set pending_file $::env(PENDING_FILE) }
if {![file readable $pending_file]} {
    puts "check_instances: the open items $pending_file cannot be read: FAIL"
    exit 1
}
set stream [open $pending_file]
set listed [expr {[lsearch -regexp [split [read $stream] "\n"] {^instances\s}] >= 0}]
close $stream
if {$met && $listed} {
    set verdict "FAIL (listed in $pending_file but met)"
} elseif {$met} {
    set verdict PASS
} elseif {$listed} {
    set verdict "OPEN (listed in $pending_file)"
} else {
    set verdict FAIL
}
puts [format "check_instances: %d instances without fill, decap and tap, limit %d (planned %d and %d%%): %s" \
    $counted $limit $planned $margin_pct $verdict]
if {[string match FAIL* $verdict]} { exit 1 }
