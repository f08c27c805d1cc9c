# ============================================================================
# ir_place.tcl : static IR estimate of the placed block at the bumps
# ============================================================================

# Run through the flow's 'make run' with CORNERS=typical. Cell power is the
# typical corner's at the func clocks with the default switching activity,
# as no workload exists at placement. Each macro adds its fixed estimate.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
global_connect
set ::SIGNOFF_MODE func
read_sdc $::env(TXARB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source $::env(TXARB_ROOT)/flow/power_sources.tcl

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set macro_watts {
    fakeram_256x128    2.5e-3
    fakeram7_256x34    1.0e-3
    fakeram7_256x32    1.0e-3
    fakeregfile_128x64 1.0e-3
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
    }
}
report_power

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner typical \
        -vsrc $::env(RESULTS_DIR)/power_sources_$net.txt \
        -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
