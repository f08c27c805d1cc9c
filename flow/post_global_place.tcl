# ============================================================================
# post_global_place.tcl : port registers moved, scan chains stitched
# ============================================================================

source $::env(TXARB_ROOT)/flow/port_registers.tcl
source $::env(TXARB_ROOT)/flow/scan_stitch.tcl
