# ============================================================================
# check_vt_mix.tcl : SLVT share of the txarb logic cells
# ============================================================================

# Usage: openroad -exit scripts/check_vt_mix.tcl, from the project root.
# RESULTS_DIR is the flow's results folder, CHECK_ODB the final database in
# it. A missed target exits 1.
set results build/flow/results/asap7/txarb/base
if {[info exists ::env(RESULTS_DIR)] && $::env(RESULTS_DIR) ne ""} { set results $::env(RESULTS_DIR) }
set odb 6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} { set odb $::env(CHECK_ODB) }
read_db $results/$odb

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------
# Logic cells are the standard cells of the netlist, tie cells included.
# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) are
# left out: they hold no logic, and their number follows the free row area
# left after placement and routing, not the netlist that timing repair sized.
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
set logic {LVT 0 RVT 0 SLVT 0 SRAM 0 other 0}
set physical {LVT 0 RVT 0 SLVT 0 SRAM 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set flavour other
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> suffix]} {
        set flavour [dict get $flavours $suffix]
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr physical $flavour
    } else {
        dict incr logic $flavour
    }
}

set cells [tcl::mathop::+ {*}[dict values $logic]]
set fill [tcl::mathop::+ {*}[dict values $physical]]
if {$cells == 0} { error "check_vt_mix: $odb holds no logic cells" }
set mix {}
dict for {flavour count} $logic {
    lappend mix [format "%s %d (%.2f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "check_vt_mix: $cells logic cells in $odb: [join $mix {, }]"
puts "check_vt_mix: $fill fill, decap and tap cells left out, [dict get $physical SLVT] of them SLVT"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set limit_pct 32.0
set share [expr {100.0 * [dict get $logic SLVT] / $cells}]
set met [expr {$share <= $limit_pct}]
puts [format "check_vt_mix: SLVT share %.2f%% of logic cells, limit at most %.0f%%: %s" $share $limit_pct \
    [expr {$met ? "PASS" : "FAIL"}]]
if {!$met} { exit 1 }
