# ============================================================================
# post_global_place.tcl : port registers, scan chains and scan-enable tree
# ============================================================================

# The channels' partial blockages (channel_blockages.tcl) bound the global
# placer only. Detailed placement takes a partial blockage as a hard one, and
# in the first run with them it could not place 2,157 cells that the global
# placer had left in the channels, so they are removed here.
set partial_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr partial_blockages
    }
}
puts "post_global_place: $partial_blockages partial blockages removed"
source $::env(TXARB_ROOT)/flow/port_registers.tcl
source $::env(TXARB_ROOT)/flow/scan_stitch.tcl
source $::env(TXARB_ROOT)/flow/test_pin_tree.tcl
