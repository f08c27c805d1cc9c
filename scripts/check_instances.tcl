# ============================================================================
# check_instances.tcl : instance count of the routed txarb block
# ============================================================================

# Usage: openroad -exit scripts/check_instances.tcl, from the project root.
# RESULTS_DIR is the flow's results folder, CHECK_ODB the routed database in
# it. A missed target exits 1.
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
# Verdict
# ----------------------------------------------------------------------------
set planned 50000
set met [expr {$counted <= $planned}]
puts [format "check_instances: %d instances without fill, decap and tap (%.2f times the plan), limit at most %d: %s" \
    $counted [expr {double($counted) / $planned}] $planned [expr {$met ? "PASS" : "FAIL"}]]
if {!$met} { exit 1 }
