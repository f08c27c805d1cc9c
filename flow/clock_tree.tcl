# ============================================================================
# clock_tree.tcl : clock tree settings and macro clock pins held off
# ============================================================================

# The tree builder grows one balanced tree for core_clk from the pin at the
# middle of the north edge, whose top levels run along the strip, and one for
# cfg_clk. Clock gates are balanced against the free branches within it.
# Macro clock pins are taken off the net here and joined to the nearest leaf
# of the register tree in post_cts.tcl, so that the tree builder makes no
# separate macro tree that runs ahead of the flops.
global block macro_clock_pins
set block [ord::get_db_block]

# The metadata macros are first lifted off the cell-link macros below them
# (macro_stack_gap.tcl), so that the tree and every later stage see them in
# their final place.
source $::env(TXARB_ROOT)/flow/macro_stack_gap.tcl

# The platform's clock wire model is 51 ohm/um; the tree runs on M5 and
# above, which has about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins held off the tree
# ----------------------------------------------------------------------------
set clock_net [$block findNet core_clk]
if {$clock_net eq "NULL"} { error "clock_tree: no net core_clk" }
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
set cts_args [list -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L]
foreach {variable option} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend cts_args $option $::env($variable) }
}
if {[info exists ::env(CTS_BALANCE_LEVELS)] && $::env(CTS_BALANCE_LEVELS)} { lappend cts_args -balance_levels }
set ::env(CTS_ARGS) $cts_args
puts "clock_tree: [llength $macro_clock_pins] macro clock pins held off core_clk"
