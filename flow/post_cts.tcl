# ============================================================================
# post_cts.tcl : macro clocks joined, constraints re-read, timing repaired
# ============================================================================

global block macro_clock_pins dbu
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro pin joins the nearest leaf buffer of the ungated tree, so the
# macros are clocked with their neighbouring flops. Where no leaf lies within
# reach, as along the payload row, a copy of the nearest leaf buffer is placed
# at the pin and fed from that leaf's own input, so it stands at the same
# depth of the tree.
set reach 15.0
set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {items x y} {
    set found ""
    set best 0
    foreach item $items {
        set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
        if {$found eq "" || $distance < $best} {
            set found $item
            set best $distance
        }
    }
    return [list $found $best]
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_core_clk* [$inst getName]]} continue
    lappend leaves [list {*}[box_centre [$inst getBBox]] $inst]
}
if {![llength $leaves]} { error "post_cts: no leaf buffers of core_clk" }

set copies {}
foreach entry $macro_clock_pins {
    lassign $entry macro_name macro_pin
    set iterm [[$block findInst $macro_name] findITerm $macro_pin]
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    lassign [nearest $leaves $pin_x $pin_y] leaf distance
    if {$distance > $reach * $dbu && [llength $copies]} {
        lassign [nearest $copies $pin_x $pin_y] copy copy_distance
        if {$copy_distance <= $reach * $dbu} {
            set leaf $copy
            set distance $copy_distance
        }
    }
    if {$distance > $reach * $dbu} {
        set source [lindex $leaf 2]
        set name clkbuf_macro_[llength $copies]
        set buffer [odb::dbInst_create $block [$source getMaster] $name]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_macro_[llength $copies]]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$source findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        set leaf [list $pin_x $pin_y $buffer]
        set distance 0
        lappend copies $leaf
    }
    set net [[[lindex $leaf 2] findITerm Y] getNet]
    $iterm connect $net
    puts "post_cts: $macro_name/$macro_pin on [$net getName], [format %.1f [expr {$distance / double($dbu)}]] um away"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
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
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and load first, for the reordered scan links, since the repair during
# global routing is skipped.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
