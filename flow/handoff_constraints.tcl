# ============================================================================
# handoff_constraints.tcl : func constraints for the hand-off views
# ============================================================================

# Sourced after the parasitics are read. HANDOFF_STAGE routed propagates the
# clocks, placed keeps them ideal.
set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$::env(HANDOFF_STAGE) eq "routed"}]

# write_timing_model counts an input's driving cell into every arc, and the
# top then counts its own driver again. The timing views therefore read
# txarb.sdc with set_driving_cell ignored, and the written SDC keeps it.
if {$::handoff_drivers} {
    read_sdc $::env(TXARB_SDC)
} else {
    rename set_driving_cell txarb_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(TXARB_SDC)
    rename set_driving_cell {}
    rename txarb_set_driving_cell set_driving_cell
}
