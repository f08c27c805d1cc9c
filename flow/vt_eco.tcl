# ============================================================================
# vt_eco.tcl : setup and hold repair on the route by VT swaps
# ============================================================================

# Runs before the fill step (PRE_FILLCELL_TCL) on the detailed route. The
# block's three threshold-voltage flavours of a cell share one layout, so a
# swap changes no wire and needs no new route. The route is extracted, and
# each setup round swaps every logic cell on the failing setup paths at the
# slow corner one step faster (RVT to LVT, LVT to SLVT), until no path fails,
# the rounds run out or the SLVT share reaches its cap below the
# requirements' limit. The hold rounds then slow the cells of the paths under
# the hold target. Clock gates and the clock tree are left alone.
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
# Hold: paths under the target at the slow or fast corner are slowed. The
# setup swaps leave alone a cell on a path under the hold guard, and the hold
# swaps a cell on a path under the setup guard. On run final7 the sign-off's
# hold at FF read 2.5 ps under this script's own extraction (-12.9 against
# -10.4 ps), and the setup swaps, then unguarded, took hold at fast from -7.8
# to -10.4 ps. Run final12's sign-off missed hold at FF by 0.17 ps on one
# scan link (u_drr.active_q[151] through an RVT hold buffer to
# u_window.g_buffer[2].g_entry[1].entry_header[21]/SI) that this script's
# extraction read at +7.25 ps, above the 6 ps target of then, while its
# launching flop had 86.6 ps of setup slack and more; so the target is 10 ps.
set vt_eco_hold_target 10.0
set vt_eco_hold_guard 4.0
set vt_eco_setup_guard 15.0
set vt_eco_setup_paths 50000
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

proc vt_eco_slower {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

# Logic cells on a path, less flops, clock gates and macros, as pairs of the
# database's and the timer's instance. The flops that start or end the path
# are added for the roles named (start, end).
proc vt_eco_path_insts {path {flops {}}} {
    set insts {}
    set points [get_property $path points]
    set last [expr {[llength $points] - 1}]
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set role [expr {$index == 0 ? "start" : ($index == $last ? "end" : "")}]
        incr index
        if {[get_property $pin is_port]} continue
        set sta_inst [$pin instance]
        set inst [sta::sta_to_db_inst $sta_inst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        if {[$master isSequential] && $role ni $flops} continue
        lappend insts [list $inst $sta_inst]
    }
    return $insts
}

# The cells of a list of paths, by name, each once. A path is read before the
# next search: each search frees the paths that the one before it found.
proc vt_eco_collect {paths {flops {}}} {
    set found [dict create]
    foreach path $paths {
        foreach pair [vt_eco_path_insts $path $flops] {
            dict set found [[lindex $pair 0] getName] $pair
        }
    }
    return $found
}

# The cells on the worst path to each endpoint under a slack, setup (max) or
# hold (min), at the corners given
proc vt_eco_cells_under {min_max corners slack count {flops {}}} {
    set found [dict create]
    foreach corner $corners {
        set found [dict merge $found [vt_eco_collect [find_timing_paths -path_delay $min_max \
            -corner $corner -group_path_count $count -endpoint_path_count 1 -slack_max $slack] $flops]]
    }
    return $found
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
    set hold_failing {}
    foreach corner {slow fast} {
        lappend hold_failing [llength [find_timing_paths -path_delay min -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    }
    lassign [vt_eco_counts] logic slvt
    puts [format "vt_eco: %-6s setup at slow WNS %.1f ps TNS %.1f ps on %d endpoints,\
        hold WNS %.1f ps at slow, %.1f ps at fast on %d and %d endpoints,\
        %d of %d logic cells SLVT (%.2f%%)" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] $failing \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
        {*}$hold_failing $slvt $logic [expr {100.0 * $slvt / $logic}]]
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
    set candidates [vt_eco_collect $paths]
    # A cell on a path near its hold limit is not made faster.
    set hold_near [vt_eco_cells_under min {slow fast} $vt_eco_hold_guard $vt_eco_paths]
    set swaps [dict create]
    set guarded 0
    foreach {name pair} $candidates {
        lassign $pair inst sta_inst
        set faster [vt_eco_faster [[$inst getMaster] getName]]
        if {$faster eq ""} continue
        if {[dict exists $hold_near $name]} {
            incr guarded
            continue
        }
        dict set swaps $name [list $inst $faster]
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
    puts "vt_eco: setup round $round, [llength $paths] failing endpoints, $swapped cells swapped,\
        $guarded left for hold"
    if {!$swapped} break
}
vt_eco_report setup

# Slew: the driver of each net with a pin over its slew limit at either
# corner is made one step faster, unless it lies on a path near hold. Run
# final7's sign-off found 2 such pins at SS and 12 at FF, on nets whose
# detailed route had grown past the global route that the repair had read.
proc vt_eco_slew_pins {corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
            error "vt_eco: slew report line not read: $line"
        }
        lappend pins $name
    }
    return $pins
}

set vt_eco_slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    set over 0
    foreach corner {slow fast} {
        foreach name [vt_eco_slew_pins $corner] {
            incr over
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} { error "vt_eco: slew pin $name not found" }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set inst [sta::sta_to_db_inst [$driver instance]]
                dict set drivers [$inst getName] $inst
            }
        }
    }
    if {!$over} break
    set hold_near [vt_eco_cells_under min {slow fast} $vt_eco_hold_guard $vt_eco_paths start]
    lassign [vt_eco_counts] logic slvt
    set swapped 0
    foreach {name inst} $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        if {[dict exists $hold_near $name]} continue
        set faster [vt_eco_faster [$master getName]]
        if {$faster eq ""} continue
        if {[string match *_SL $faster] && $slvt >= $vt_eco_slvt_cap * $logic} continue
        set new [[ord::get_db] findMaster $faster]
        if {$new eq "NULL" || [$new getWidth] != [$master getWidth]} continue
        $inst swapMaster $new
        if {[string match *_SL $faster]} { incr slvt }
        incr swapped
    }
    incr vt_eco_slew_swaps $swapped
    puts "vt_eco: slew round $round, $over pins over their limit, [dict size $drivers] drivers,\
        $swapped swapped faster"
    if {!$swapped} break
}

# Hold: each round swaps the logic cells and launching flops of the paths
# under the hold target at either corner one step slower (SLVT to LVT, LVT to
# RVT), where no path through the cell comes within the setup guard, and then
# takes back this round's swaps on any path that now fails setup. On run
# final7's route every cell between the flops of the worst hold paths was
# already an RVT hold buffer or inverter, and only the launching flop (LVT,
# as every flop) could still be slowed.
set vt_eco_hold_swaps 0
for {set round 1} {$round <= $vt_eco_rounds} {incr round} {
    set candidates [vt_eco_cells_under min {slow fast} $vt_eco_hold_target $vt_eco_paths start]
    if {![dict size $candidates]} break
    set setup_near [vt_eco_cells_under max {slow} $vt_eco_setup_guard $vt_eco_setup_paths {start end}]
    set swaps [dict create]
    foreach {name pair} $candidates {
        lassign $pair inst sta_inst
        set old [$inst getMaster]
        set slower [vt_eco_slower [$old getName]]
        if {$slower eq ""} continue
        if {[dict exists $setup_near $name]} continue
        set new [[ord::get_db] findMaster $slower]
        if {$new eq "NULL"} continue
        if {[$new getWidth] != [$old getWidth]} {
            error "vt_eco: $slower is not as wide as [$old getName]"
        }
        dict set swaps $name [list $inst $old $new]
    }
    foreach {name entry} $swaps {
        lassign $entry inst old new
        $inst swapMaster $new
    }
    set undone 0
    while {1} {
        set failing [find_timing_paths -path_delay max -corner slow -group_path_count $vt_eco_paths \
            -endpoint_path_count 1 -slack_max 0]
        set undo {}
        foreach {name pair} [vt_eco_collect $failing {start end}] {
            if {[dict exists $swaps $name]} { lappend undo $name }
        }
        if {![llength $undo]} break
        foreach name [lsort -unique $undo] {
            lassign [dict get $swaps $name] inst old new
            $inst swapMaster $old
            dict unset swaps $name
            incr undone
        }
    }
    set kept [dict size $swaps]
    incr vt_eco_hold_swaps $kept
    puts "vt_eco: hold round $round, [dict size $candidates] cells on paths under\
        $vt_eco_hold_target ps, $kept swapped slower ($undone taken back for setup)"
    if {!$kept} break
}
vt_eco_report after
puts "vt_eco: $vt_eco_slew_swaps slew swaps, $vt_eco_hold_swaps hold swaps kept in all"
foreach corner {slow fast} {
    puts "vt_eco: [llength [vt_eco_slew_pins $corner]] pins over their slew limit at $corner"
}
puts "vt_eco: $swapped_total swaps in all, [expr {[clock seconds] - $start}] s"
set list [open $::env(TXARB_VT_ECO_PICK) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $vt_eco_before [$inst getName]] && [dict get $vt_eco_before [$inst getName]] ne $master} {
        puts $list [list [$inst getName] $master]
    }
}
close $list
