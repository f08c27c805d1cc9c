# ============================================================================
# report_place.tcl : timing and congestion of the placed block
# ============================================================================

# Run through the flow's 'make run' with CORNERS set to the one corner that
# is judged (slow for setup, fast for hold), so each figure is that corner's.
# Timing is the func mode with the SDC's 5% OCV and 10% on the macros.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::SIGNOFF_MODE func
read_sdc $::env(TXARB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/place_$corner.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set side [expr {$corner eq "fast" ? "min" : "max"}]
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} > $report
puts [format "report_place: func %s at %s, worst slack %.1f ps, total negative slack %.1f ps" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]

# ----------------------------------------------------------------------------
# Cells and congestion, at the slow corner only
# ----------------------------------------------------------------------------
# A trial global route gives the congestion estimate and each layer's use.
# Its result is only reported; the database is not written back.
if {$side eq "max"} {
    write_def $::env(RESULTS_DIR)/3_place.def
    set counts {LVT 0 RVT 0 SLVT 0}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
            dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
        }
    }
    puts [format "report_place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (at most 32%%)" $cells \
        [expr {100.0 * [dict get $counts LVT] / $cells}] [expr {100.0 * [dict get $counts RVT] / $cells}] \
        [expr {100.0 * [dict get $counts SLVT] / $cells}]]

    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
}
