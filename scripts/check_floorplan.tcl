# ============================================================================
# check_floorplan.tcl : floorplan, pin, layer and scan targets of txarb
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl, from the project root,
# with RESULTS_DIR and REPORTS_DIR set to the flow's. CHECK_ODB names the
# database (3_3_place_gp.odb by default). Every miss is printed. A miss whose
# key has a row in signoff/pending (PENDING_FILE names another file) is a
# listed open item and is printed as CHECK OPEN; any other miss, and a listed
# key whose target is now met, exits 1. TARGET_UTILIZATION and
# UTILIZATION_TOLERANCE replace the targets to test the check.
set results $::env(RESULTS_DIR)
set odb 3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} { set odb $::env(CHECK_ODB) }
read_db $results/$odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text {key ""}} { lappend ::failures [list $text $key] }
proc um {value} { return [expr {$value / double($::dbu)}] }

# Targets
set target_utilization 52.0
set utilization_tolerance 1.0
if {[info exists ::env(TARGET_UTILIZATION)] && $::env(TARGET_UTILIZATION) ne ""} {
    set target_utilization $::env(TARGET_UTILIZATION)
}
if {[info exists ::env(UTILIZATION_TOLERANCE)] && $::env(UTILIZATION_TOLERANCE) ne ""} {
    set utilization_tolerance $::env(UTILIZATION_TOLERANCE)
}
set target_aspect 4.0
set aspect_tolerance 0.05
set keep_out 1.0
set min_channel 8.0
set top_layer M7
set core_chain_count 16
set cfg_chain 16

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# Utilization at the floorplan is the synthesized standard cell area plus
# the macros' outlines over the core, as the floorplan sized it. Scan, taps
# and repair come later.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
set cell_area 0.0
foreach line [split [read $stat] "\n"] {
    if {[regexp {^\s+\d+\s+([0-9][0-9.eE+-]*)\s+(\S+_ASAP7_\S+)$} $line -> area name]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $stat
if {$cell_area == 0} {
    fail "utilization: no cell area in synth_stat.txt"
} else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "check_floorplan: utilization at the floorplan %.2f%% (target %.0f +/- %.0f)" \
        $utilization $target_utilization $utilization_tolerance]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization %.2f%% is not %.0f +/- %.0f%%" $utilization $target_utilization $utilization_tolerance] utilization
    }
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "check_floorplan: die %.2f x %.2f um, aspect %.3f, core %.2f x %.2f um" \
    $die_width $die_height $aspect $core_width $core_height]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail [format "die aspect %.3f is not %.1f +/- %.2f" $aspect $target_aspect $aspect_tolerance]
}

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Every macro is R0 (pins west) or MY (pins east), its pin side faces a
# channel at least min_channel wide whose far macro faces it too, and the
# lowest macro of each column sits on the south core edge.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 18} { fail "macros: [llength $macros] found, 18 expected" }

proc overlaps_y {a b} {
    return [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "macros: $name is $orient, not R0 or MY"
        continue
    }
    set nearest ""
    set gap ""
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {![overlaps_y $box $other_box]} continue
        if {$orient eq "R0" && [$other_box xMax] <= [$box xMin]} {
            set distance [expr {[$box xMin] - [$other_box xMax]}]
        } elseif {$orient eq "MY" && [$other_box xMin] >= [$box xMax]} {
            set distance [expr {[$other_box xMin] - [$box xMax]}]
        } else {
            continue
        }
        if {$gap eq "" || $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    if {$gap eq ""} {
        fail "macros: the pin side of $name faces no macro across a channel"
    } elseif {[um $gap] < $min_channel} {
        fail [format "macros: the pin side of %s faces %s across %.2f um" $name [$nearest getName] [um $gap]]
    } elseif {[$nearest getOrient] eq $orient} {
        fail "macros: $name and [$nearest getName] do not face each other"
    }
    set below 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
            [$other_box yMax] <= [$box yMin]} {
            set below 1
        }
    }
    if {!$below && [$box yMin] != [$core yMin]} {
        fail [format "macros: %s stands %.2f um above the south core edge" $name [um [expr {[$box yMin] - [$core yMin]}]]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No row and no standard cell comes within keep_out of a macro. Cells are
# judged only once legalized (a database after detailed placement).
set ring [expr {round($keep_out * $dbu) - 1}]
set legal [expr {![string match 3_3* $odb] && ![string match 3_1* $odb] && ![string match 3_2* $odb]}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $ring}]
    set y0 [expr {[$box yMin] - $ring}]
    set x1 [expr {[$box xMax] + $ring}]
    set y1 [expr {[$box yMax] + $ring}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            fail "keep-out: row [$row getName] comes within $keep_out um of [$inst getName]"
            break
        }
    }
}
if {$legal} {
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[$cell_box xMin] < [$box xMax] + $ring && [$box xMin] - $ring < [$cell_box xMax] &&
                [$cell_box yMin] < [$box yMax] + $ring && [$box yMin] - $ring < [$cell_box yMax]} {
                fail "keep-out: [$cell getName] lies within $keep_out um of [$inst getName]"
            }
        }
    }
} else {
    puts "check_floorplan: cells not judged against keep-outs before legalization ($odb)"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North: DMA, core clock and reset, test. West: egress, credits,
# configuration. Nothing south or east. Clock and reset sit within 5 um of
# the middle, test pins within 15 um of the east end.
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        fail "pins: $name is not placed"
        continue
    }
    set edge [edge_of $bterm]
    set wanted [expr {[regexp {^(tx_|fc_|cfg_)} $name] ? "west" : "north"}]
    if {$edge ne $wanted} { fail "pins: $name is on the $edge edge, not $wanted" }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$name in {core_clk core_rst_n} && abs($x - $middle) > 5 * $dbu} {
        fail [format "pins: %s is %.1f um from the middle of the north edge" $name [um [expr {$x - $middle}]]]
    }
    if {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name] && [$die xMax] - $x > 15 * $dbu} {
        fail "pins: $name is not at the east end of the north edge"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M4 M5 M6 M7}} { fail "pins: $name is on $layer" }
        }
    }
}

# dma_data lane L (bits 128L to 128L+127) lies above the two macros of
# payload lane L, and lane 0 is the westmost.
set lane_spans {}
foreach inst $macros {
    if {![regexp {lane\D*?(\d+)} [$inst getName] -> lane]} continue
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[dict exists $lane_spans $lane]} {
        lassign [dict get $lane_spans $lane] x0 x1
        dict set lane_spans $lane [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
        dict set lane_spans $lane [list [$box xMin] [$box xMax]]
    }
}
if {[dict size $lane_spans] != 4} { fail "pins: [dict size $lane_spans] payload lanes found, 4 expected" }
set previous_x0 -1
foreach lane [lsort -integer [dict keys $lane_spans]] {
    lassign [dict get $lane_spans $lane] x0 x1
    if {$x0 <= $previous_x0} { fail "pins: payload lane $lane is not east of lane [expr {$lane - 1}]" }
    set previous_x0 $x0
    for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
        set bterm [$block findBTerm "dma_data\[$bit\]"]
        if {$bterm eq "NULL"} continue
        set box [$bterm getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
            fail "pins: dma_data\[$bit\] is not above payload lane $lane"
        }
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The technology ends at M7, the flow routes up to M7, and no special wire
# or block pin lies above it.
set tech [[ord::get_db] getTech]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
if {[lindex $routing_layers end] ne $top_layer} {
    fail "layers: the technology's top routing layer is [lindex $routing_layers end], not $top_layer"
}
set config [open flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer] || $max_layer ne $top_layer} {
    fail "layers: flow/config.mk does not set MAX_ROUTING_LAYER to $top_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set layer [[$wire getBlockVia] getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[lsearch $routing_layers [$layer getName]] < 0} {
                fail "layers: [$net getName] has a special wire on [$layer getName]"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each scan_in[i] leads through SDFH flops, QN to SI, to scan_out[i]. Every
# SDFH is in exactly one chain, no chain mixes clocks, chain 16 is the
# cfg_clk chain, and no chain ends on a synchronizer's first stage.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Repair may have put buffers on the chain nets; they are followed.
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set chains 0
for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan: scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set last ""
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set successors [chain_successors $net]
        if {[llength $successors] != 1} {
            fail "scan: chain $chain branches or stops after [llength $successors] successors at position $length"
            break
        }
        set successor [lindex $successors 0]
        if {[string match *dbBTerm* $successor]} {
            set end [$successor getName]
            break
        }
        set next [$successor getInst]
        set name [$next getName]
        if {![dict exists $scan_flops $name]} {
            fail "scan: chain $chain reaches $name, which is no scan flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            fail "scan: $name is in more than one chain"
            break
        }
        dict set scan_flops $name 1
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain does not end at scan_out\[$chain\]"
    }
    set clock_names [dict keys $clocks]
    set wanted [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
    if {$clock_names ne [list $wanted]} {
        fail "scan: chain $chain is clocked by {$clock_names}, not $wanted"
    }
    if {$last ne "" && [string match *stage1_reg* [$last getName]]} {
        fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$length} { incr chains }
    puts "check_floorplan: chain $chain, $length flops on {$clock_names}"
}
if {$chains != $core_chain_count + 1} {
    fail "scan: $chains chains stitched, [expr {$core_chain_count + 1}] expected"
}
set loose [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
if {$loose} { fail "scan: $loose scan flops are in no chain" }

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The register that launches an output, or captures an input within four
# gate levels, lies within reach of its pin (plan, section Port Budgets).
# Clocks, resets and the test controls, which fan out to the whole block,
# are left out. So are the reset synchronizers, which gate the handshake
# outputs of both edges, and the scan ports, whose chains end in slices
# along the strip and shift at 10 ns. Their distances are printed only.
source [file join [file dirname [info script]] .. flow port_cone.tcl]
set output_reach 30.0
set input_reach 420.0
set worst [dict create]
set misses [dict create]
set reaches [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|test_mode|scan_en)$} $name]} continue
    lassign [port_cone $bterm 4] registers gates
    if {![llength $registers]} {
        if {[$bterm getIoType] eq "OUTPUT"} { fail "port registers: no register within four levels of $name" }
        continue
    }
    lassign [port_pin_centre $bterm] pin_x pin_y
    set reach [expr {[$bterm getIoType] eq "OUTPUT" ? $output_reach : $input_reach}]
    if {[regexp {^scan_} $name]} { set reach "" }
    set group [regsub {\[\d+\]$} $name ""]
    foreach register $registers {
        if {[string match u_*_reset*.* [$register getName]]} continue
        set box [$register getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
        if {![dict exists $worst $group] || $distance > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $distance $name [$register getName]]
        }
        if {$reach ne "" && $distance > $reach} { dict incr misses $group }
    }
    dict set reaches $group $reach
}
dict for {group entry} $worst {
    lassign $entry distance name register
    puts [format "check_floorplan: farthest port register of %-16s %7.1f um (%s)" $group $distance $name]
    if {[dict exists $misses $group]} {
        fail [format "port registers: %d registers of %s beyond %.0f um, farthest %s at %.1f um" \
            [dict get $misses $group] $group [dict get $reaches $group] $register $distance]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Keys that a row of the open items may list, each a target of this script.
set listable {utilization}
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)] && $::env(PENDING_FILE) ne ""} { set pending_file $::env(PENDING_FILE) }
if {![file readable $pending_file]} {
    puts "CHECK FAIL the open items $pending_file cannot be read"
    exit 1
}
set listed {}
set stream [open $pending_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set key [lindex [split [string trim $line]] 0]
    if {$key in $listable} { lappend listed $key }
}
close $stream
set missed_keys {}
set unlisted 0
foreach failure $failures {
    lassign $failure text key
    if {$key ne "" && $key in $listed} {
        puts "CHECK OPEN $text (listed in $pending_file)"
        lappend missed_keys $key
    } else {
        puts "CHECK FAIL $text"
        incr unlisted
    }
}
foreach key $listed {
    if {$key ni $missed_keys} {
        puts "CHECK FAIL $key is listed in $pending_file but its target is met"
        incr unlisted
    }
}
if {$unlisted} {
    puts "check_floorplan: $odb has $unlisted failures"
    exit 1
}
if {[llength $missed_keys]} {
    puts "check_floorplan: $odb meets the floorplan and scan targets but for the listed open items: [join $missed_keys {, }]"
} else {
    puts "check_floorplan: $odb meets the floorplan and scan targets"
}
