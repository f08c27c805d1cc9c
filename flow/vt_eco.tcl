# ============================================================================
# vt_eco.tcl : setup repair on the routed block by threshold-voltage swaps
# ============================================================================

# Runs before the fill step (PRE_FILLCELL_TCL) on the detailed route. The
# block's three threshold-voltage flavours of a cell share one layout, so a
# swap to a faster flavour changes no wire and needs no new route. The route
# is extracted, and each round swaps every logic cell on the failing setup
# paths at the slow corner one step faster (RVT to LVT, LVT to SLVT), until
# no path fails, the rounds run out or the SLVT share reaches its cap below
# the requirements' limit. Flops, clock gates and the clock tree are left
# alone, and so is hold, which the report gives before and after.
#
# The repair's own swap (repair_timing -sequence vt_swap) stopped with a
# segmentation fault in the global router's callback on run final4's route,
# so the swaps are made here. An incremental route of repair buffers on a
# routed block (flow/eco.tcl) counted 2,172,434 violations in its router's
# first pass on the same route, and is not used.
# Extraction drops the router's patch wires from the database, so the swaps
# are picked in a session of its own (this script again, with
# TXARB_VT_ECO_PICK naming the list it writes), and the fill session only
# applies them. (Run final7 extracted in the fill session and lost every
# patch: sign-off read 44,350 routing markers against the router's 730.)
# Hook scripts are sourced inside a procedure: what the procedures share is
# global.
if {![info exists ::env(TXARB_VT_ECO_PICK)]} {
    set vt_eco_list $::env(RESULTS_DIR)/5_2_route_vt_eco.swaps
    file delete $vt_eco_list
    set ::env(TXARB_VT_ECO_PICK) $vt_eco_list
    set vt_eco_pick [open $::env(RESULTS_DIR)/5_2_route_vt_eco_pick.tcl w]
    puts $vt_eco_pick "source \$::env(SCRIPTS_DIR)/load.tcl"
    puts $vt_eco_pick "load_design 5_2_route.odb 5_1_grt.sdc"
    puts $vt_eco_pick "source $::env(TXARB_ROOT)/flow/vt_eco.tcl"
    close $vt_eco_pick
    exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
        $::env(RESULTS_DIR)/5_2_route_vt_eco_pick.tcl >@ stdout 2>@ stderr
    unset ::env(TXARB_VT_ECO_PICK)
    if {![file exists $vt_eco_list]} { error "vt_eco: the pick session wrote no swap list" }
    set block [ord::get_db_block]
    set applied 0
    set list [open $vt_eco_list]
    while {[gets $list line] >= 0} {
        lassign $line name master
        set inst [$block findInst $name]
        set new [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL"} { error "vt_eco: cannot apply $line" }
        $inst swapMaster $new
        incr applied
    }
    close $list
    puts "vt_eco: $applied swaps applied to the routed database"
    return
}
global block vt_eco_slvt_cap
set block [ord::get_db_block]
set vt_eco_rounds 8
set vt_eco_paths 5000
# Share of SLVT logic cells at which swaps to SLVT stop (limit 32%)
set vt_eco_slvt_cap 0.28
set start [clock seconds]

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_vt_eco.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_vt_eco.spef
}

proc vt_eco_faster {master} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc vt_eco_counts {} {
    set logic 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $logic $slvt]
}

proc vt_eco_report {label} {
    set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    lassign [vt_eco_counts] logic slvt
    puts [format "vt_eco: %-6s setup at slow WNS %.1f ps TNS %.1f ps on %d endpoints, hold at fast WNS %.1f ps,\
        %d of %d logic cells SLVT (%.2f%%)" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] $failing \
        [sta::worst_slack -corner fast -min] $slvt $logic [expr {100.0 * $slvt / $logic}]]
}

vt_eco_report before
set vt_eco_before [dict create]
foreach inst [$block getInsts] { dict set vt_eco_before [$inst getName] [[$inst getMaster] getName] }
set swapped_total 0
for {set round 1} {$round <= $vt_eco_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
        -group_path_count $vt_eco_paths -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} break
    lassign [vt_eco_counts] logic slvt
    set swaps [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            if {[regexp {^ICG} [$master getName]]} continue
            set faster [vt_eco_faster [$master getName]]
            if {$faster eq ""} continue
            dict set swaps [$inst getName] [list $inst $faster]
        }
    }
    set swapped 0
    foreach {name entry} $swaps {
        lassign $entry inst faster
        if {[string match *_SL $faster] && $slvt >= $vt_eco_slvt_cap * $logic} continue
        set new [[ord::get_db] findMaster $faster]
        if {$new eq "NULL"} continue
        if {[$new getWidth] != [[$inst getMaster] getWidth]} {
            error "vt_eco: $faster is not as wide as [[$inst getMaster] getName]"
        }
        $inst swapMaster $new
        if {[string match *_SL $faster]} { incr slvt }
        incr swapped
    }
    incr swapped_total $swapped
    puts "vt_eco: round $round, [llength $paths] failing endpoints, $swapped cells swapped"
    if {!$swapped} break
}
vt_eco_report after
puts "vt_eco: $swapped_total swaps in all, [expr {[clock seconds] - $start}] s"
set list [open $::env(TXARB_VT_ECO_PICK) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $vt_eco_before [$inst getName]] && [dict get $vt_eco_before [$inst getName]] ne $master} {
        puts $list [list [$inst getName] $master]
    }
}
close $list
