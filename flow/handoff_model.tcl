# ============================================================================
# handoff_model.tcl : Liberty timing model at one corner
# ============================================================================

# Run through the flow's 'make run' with CORNERS set to one corner, so the
# session holds that corner's Liberty alone. With several corners loaded,
# the fast model can take the slow corner's clock-to-output delays.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::handoff_mode func
set ::handoff_model 1
source $::env(TXARB_ROOT)/flow/handoff_constraints.tcl

# The model carries the block's own clock insertion delay in its arcs, and
# no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) -library_name txarb_$::env(HANDOFF_CORNER) \
    -cell_name txarb $::env(HANDOFF_LIBERTY)
