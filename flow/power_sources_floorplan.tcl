# ============================================================================
# power_sources_floorplan.tcl : bump feed points from the floorplan database
# ============================================================================

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(TXARB_ROOT)/flow/power_sources.tcl
