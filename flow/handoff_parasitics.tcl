# ============================================================================
# handoff_parasitics.tcl : placement parasitics of a placed database
# ============================================================================

# Run with HANDOFF_STAGE placed only. A routed database gets sign-off's own
# extraction instead.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)

if {$::env(HANDOFF_STAGE) ne "placed"} {
    error "handoff_parasitics: HANDOFF_STAGE is $::env(HANDOFF_STAGE), not placed"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
