# ============================================================================
# handoff_views.tcl : abstract and netlists of the final database
# ============================================================================

# Run through the flow's 'make run' with CORNERS=typical.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
set out $::env(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/txarb.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The logical netlist leaves out taps and fill, which have no function. The
# netlist with supplies keeps them, because LVS and power-aware simulation
# see every cell.
write_verilog -remove_cells [find_physical_only_masters] $out/txarb.v
write_verilog -include_pwr_gnd $out/txarb_pg.v
