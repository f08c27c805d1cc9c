# ============================================================================
# check_outline.tcl : die shape and floorplan utilization of txarb
# ============================================================================

# Usage: openroad -exit scripts/check_outline.tcl, from the project root.
# RESULTS_DIR is the flow's results folder, CHECK_ODB the final database in
# it. A missed target exits 1.
set results build/flow/results/asap7/txarb/base
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} { set results $::env(RESULTS_DIR) }
set odb 6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} { set odb $::env(CHECK_ODB) }

set missed 0
proc verdict {text met} {
    puts "check_outline: $text: [expr {$met ? "PASS" : "FAIL"}]"
    if {!$met} { incr ::missed }
}

proc cell_areas {block} {
    set cells 0.0
    set macros 0.0
    set physical 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            set physical [expr {$physical + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros $physical]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The die, not the core, is the outline that the chip top places. Its sides
# snap to the row (0.27 um) and site grid, and one row moves the aspect of
# this strip by 0.2%, so 1% allows for the snap. It still tells a 4:1 die
# from the 3.9:1 die that a 4:1 core gets from 2 um margins.
set target_aspect        4.0
set aspect_tolerance_pct 1.0
read_db $results/$odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
puts [format "check_outline: die %.3f x %.3f um, %.1f um2 (%s)" $die_width $die_height \
    [expr {$die_width * $die_height}] $odb]
verdict [format "die aspect ratio %.3f, limit %.2f +/- %.0f%%" $aspect $target_aspect $aspect_tolerance_pct] \
    [expr {abs($aspect / $target_aspect - 1.0) * 100.0 <= $aspect_tolerance_pct}]

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
puts [format "check_outline: core %.3f x %.3f um, %.1f um2, aspect %.3f" $core_width $core_height \
    $core_area [expr {$core_width / $core_height}]]

lassign [cell_areas $block] cells macros physical
puts [format "check_outline: %s standard cells %.1f um2, %.1f um2 with fill, decap and tap" \
    $odb $cells [expr {$cells + $physical}]]
puts [format "check_outline: %s macros %.1f um2, utilization %.2f%%" \
    $odb $macros [expr {100.0 * ($cells + $macros) / $core_area}]]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# The floorplan sizes the core from the synthesized netlist, before buffer
# removal, scan swap and taps change the cell area, so the synthesized
# database gives the cell area here. The snap of the core to rows and sites
# moves the figure by about 0.1%.
set target_utilization    52.0
set utilization_tolerance 0.5
set synth [odb::dbDatabase_create]
odb::read_db $synth $results/1_synth.odb
lassign [cell_areas [[$synth getChip] getBlock]] synth_cells synth_macros
set utilization [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]
puts [format "check_outline: synthesized standard cells %.1f um2, macros %.1f um2" $synth_cells $synth_macros]
verdict [format "utilization at the floorplan %.2f%%, limit %.1f +/- %.1f%%" $utilization \
    $target_utilization $utilization_tolerance] \
    [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$missed} {
    puts "check_outline: $missed of 2 targets missed"
    exit 1
}
puts "check_outline: every target met"
