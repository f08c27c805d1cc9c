# ============================================================================
# handoff_parasitics.tcl : parasitics of the final database
# ============================================================================

# Run only where the flow wrote no SPEF. HANDOFF_STAGE routed extracts with
# the platform's rules, placed writes the placement estimate.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)

if {$::env(HANDOFF_STAGE) eq "routed"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
    file delete $::env(DESIGN_NAME).totCap
} elseif {$::env(HANDOFF_STAGE) eq "placed"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
} else {
    error "handoff_parasitics: HANDOFF_STAGE is $::env(HANDOFF_STAGE), not routed or placed"
}
