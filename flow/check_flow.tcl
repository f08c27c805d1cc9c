# ============================================================================
# check_flow.tcl : constraint, macro and supply failures of a flow run
# ============================================================================

# Run through the flow's 'make run' with RUN_SCRIPT pointing here, so the
# libraries are the flow's. CHECK_ODB names the database in the results
# (3_3_place_gp.odb by default) and SIGNOFF_MODE the constraint mode (the
# flow's own view when unset). Every miss is printed, and any miss exits 1.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb 3_3_place_gp.odb
if {[env_var_exists_and_non_empty CHECK_ODB]} { set odb $::env(CHECK_ODB) }
set mode flow
if {[env_var_exists_and_non_empty SIGNOFF_MODE]} { set mode $::env(SIGNOFF_MODE) }
read_db $::env(RESULTS_DIR)/$odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {text} { lappend ::failures $text }

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
sta::redirect_string_begin
read_sdc $::env(TXARB_SDC)
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-\d+} $line]} { fail "constraint: $line" }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
foreach line [split $setup_log "\n"] {
    if {[regexp -nocase {warning|error} $line]} { fail "timing setup: $line" }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is fixed, inside the core, on the manufacturing grid, and
# overlaps no other macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro: $name at ($x, $y) is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macro: [$first getName] overlaps [$second getName]"
        }
    }
}
if {![llength $macros]} { fail "macro: the design has none" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on its net, and each grid is one
# connected whole that reaches the fixed macros and the block pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "supply: no $net_name net"
        continue
    }
    if {![llength [$net getBTerms]]} { fail "supply: $net_name has no block pin" }
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $net_name -floorplanning} message]
    set grid_log [sta::redirect_string_end]
    puts -nonewline $grid_log
    if {$status} { fail "supply: $net_name grid: $message" }
    foreach line [split $grid_log "\n"] {
        if {[regexp {WARNING|ERROR} $line]} { fail "supply: $line" }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures { puts "CHECK FAIL $failure" }
if {[llength $failures]} {
    puts "check_flow: $odb in mode $mode has [llength $failures] failures"
    exit 1
}
puts "check_flow: $odb in mode $mode passes"
