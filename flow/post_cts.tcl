# ============================================================================
# post_cts.tcl : macro clocks joined, constraints re-read, timing repaired
# ============================================================================

global block macro_clock_pins dbu
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro clock pin loads 25 fF, as much as about forty flops, so it gets
# a buffer of its own at the pin. The buffer is fed from the input of the
# nearest leaf buffer of the ungated tree, so it stands at the same depth as
# the leaves and the macro is clocked with its neighbouring flops.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_core_clk* [$inst getName]]} continue
    lappend leaves [list {*}[box_centre [$inst getBBox]] $inst]
}
if {![llength $leaves]} { error "post_cts: no leaf buffers of core_clk" }

set index 0
foreach entry $macro_clock_pins {
    lassign $entry macro_name macro_pin
    set iterm [[$block findInst $macro_name] findITerm $macro_pin]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set leaf ""
    set best 0
    foreach candidate $leaves {
        set distance [expr {abs([lindex $candidate 0] - $pin_x) + abs([lindex $candidate 1] - $pin_y)}]
        if {$leaf eq "" || $distance < $best} {
            set leaf [lindex $candidate 2]
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "post_cts: $macro_name/$macro_pin on [$buffer getName], fed beside [$leaf getName] [format %.1f [expr {$best / double($dbu)}]] um away"
    incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock gates spread
# ----------------------------------------------------------------------------
source $::env(TXARB_ROOT)/flow/gate_padding.tcl
detailed_placement
puts "post_cts: $gate_padding_count clock gates and gated-tree root and first-level buffers padded by $gate_padding sites"

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains are reordered before the clock split below. Trials on final9's
# placement that reordered them after it, so that the ends would be picked
# on the split's clock, either stopped the repair with a segmentation fault
# in the timer's net lookup for a port (gates padded, repair in this
# session, two orders) or, with the repair in a session of its own, needed
# 8,912 hold buffers against 7,782 with the reorder first.
source $::env(TXARB_ROOT)/flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port delays are taken from the mean clock arrival at the registers, which
# is known only now.
set ::clock_tree_built 1
read_sdc $::env(TXARB_SDC)
estimate_parasitics -placement
report_clock_min_period
report_clock_skew -setup -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
source $::env(TXARB_ROOT)/flow/clock_split.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and load first, for the reordered scan links, since the repair during
# global routing is skipped.
repair_design_helper
repair_timing_helper
detailed_placement

# The repair's moves stretch some leaf nets again. Their new copies move
# some clock arrivals, so hold is repaired once more.
source $::env(TXARB_ROOT)/flow/clock_split.tcl
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
