# ============================================================================
# handoff_constraints.tcl : constraints of one mode for the hand-off views
# ============================================================================

# Sourced after the parasitics are read, with ::handoff_mode set to func or
# shift. HANDOFF_STAGE routed propagates the clocks, placed keeps them ideal.
set ::SIGNOFF_MODE $::handoff_mode
set ::clock_tree_built [expr {$::env(HANDOFF_STAGE) eq "routed"}]

# write_timing_model counts an input's driving cell and an output's load into
# every arc, and the top then counts its own driver and load again. A model
# session therefore reads txarb.sdc with set_driving_cell and set_load
# ignored, and the written SDC keeps them. It also ignores the case analysis
# of test_mode and scan_en, so that the model gives both pins their setup and
# hold arcs, which the top needs in its own shift mode.
set ignored {}
if {$::handoff_model} {
    set ignored {set_driving_cell set_load set_case_analysis}
}
foreach command $ignored {
    rename $command handoff_$command
    proc $command {args} {}
}
read_sdc $::env(TXARB_SDC)
foreach command $ignored {
    rename $command {}
    rename handoff_$command $command
}
