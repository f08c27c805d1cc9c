# ============================================================================
# scan_restitch.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# Each chain keeps its flops, but they are reordered so that neighbours in a
# chain hang on the same leaf buffer wherever possible. A shift path between
# two leaves sees their skew in full, which after the first tree put about
# 4,000 scan inputs under hold repair (run full2). Within a chain the leaf
# groups run in serpentine order of their centres, and each group in
# serpentine order of its flops.
global block dbu serpentine_band sync_first_stage end_tolerance end_gate_penalty
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set serpentine_band 2.7
set sync_first_stage *stage1_reg*

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine_key {x y} {
    set band [expr {round($::serpentine_band * $::dbu)}]
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc serpentine {insts} {
    set keyed [lmap inst $insts {list {*}[serpentine_key {*}[centre $inst]] $inst}]
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc keep_sync_inside {chain} {
    set last [expr {[llength $chain] - 1}]
    if {![string match $::sync_first_stage [[lindex $chain $last] getName]]} { return $chain }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [[lindex $chain $index] getName]]} {
            set moved [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            return [linsert $chain end $moved]
        }
    }
    error "scan_restitch: a chain holds only synchronizer first stages"
}

# ----------------------------------------------------------------------------
# Chains as stitched after placement
# ----------------------------------------------------------------------------
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains {}
set headers {}
while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> chain clock count scan_in scan_out]} {
        dict set headers $chain [list $clock $scan_in $scan_out]
        dict set chains $chain {}
    } elseif {[regexp {^\s+\d+ (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan_restitch: no flop $name" }
        dict lappend chains $chain $inst
    }
}
close $listing

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
set links_before 0
set links_after 0
set ordered {}
dict for {chain flops} $chains {
    set groups {}
    set previous_leaf ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} { incr links_before }
        set previous_leaf $leaf
        dict lappend groups $leaf $flop
    }
    set keyed {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach flop $members {
            lassign [centre $flop] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        lappend keyed [list {*}[serpentine_key [expr {$x / $count}] [expr {$y / $count}]] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[serpentine [lindex $item 2]]
    }
    set order [keep_sync_inside $order]
    if {[llength $order] != [llength $flops]} { error "scan_restitch: chain $chain changed its length" }
    incr links_after [dict size $groups]
    dict set ordered $chain $order
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The first and the last flop of a chain meet the scan_in and scan_out ports,
# so they count among the port registers, whose clock arrivals the sign-off
# holds to 5% of the period about their mean. The leaf order puts whichever
# flop comes first in serpentine order at an end, and the worst port register
# of runs final4 (u_egress.carry[1], 101.0 ps early), final7
# (u_egress.g_entry[3].header[12], 65.6 ps late) and final8
# (u_egress.carry[20], 107.3 ps early) was a chain's first flop each time.
# Each end is therefore the flop of its chain, nearest its port, whose
# clock arrives within end_tolerance of the mean arrival of the functional
# port registers of its clock (or the nearest in arrival if none does).
# A flop behind a clock gate counts as further from the port: a gated tree
# is balanced on its own and moved further by the later repairs (final9's
# chain 2 head, a class buffer entry, was 10.9 ps early at the pick and
# 64.3 ps early at SS sign-off; final7's worst port register was an egress
# entry).
set end_tolerance 10.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

set chain_clock [dict create]
dict for {chain flops} $ordered {
    set clock [lindex [dict get $headers $chain] 0]
    foreach flop $flops { dict set chain_clock [$flop getName] $clock }
}
set test_ports {scan_en test_mode scan_in* scan_out* core_clk cfg_clk}
set functional_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[llength [lmap pattern $test_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    lappend functional_inputs $port
}
set functional_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[llength [lmap pattern $test_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    lappend functional_outputs $port
}
# Registers reached from a functional input, or reaching a functional
# output, through logic only (the netlist is walked in the database, since
# the timer offers no cone query here)
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}
set port_flops [dict create]
set seen [dict create]
set frontier {}
foreach port $functional_inputs {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { lappend frontier $net }
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[dict exists $chain_clock [$inst getName]]} { dict set port_flops [$inst getName] $inst }
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set frontier $next
}
set seen [dict create]
set frontier {}
foreach port $functional_outputs {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} { lappend frontier $net }
}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[dict exists $chain_clock [$inst getName]]} { dict set port_flops [$inst getName] $inst }
                continue
            }
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
        }
    }
    set frontier $next
}
set sums [dict create]
foreach {name inst} $port_flops {
    set clock [dict get $chain_clock $name]
    dict set sums $clock [list {*}[expr {[dict exists $sums $clock] ? [dict get $sums $clock] : {0.0 0}}]]
    lassign [dict get $sums $clock] sum count
    dict set sums $clock [list [expr {$sum + [clock_arrival $inst]}] [incr count]]
}
set target [dict create]
dict for {clock entry} $sums {
    lassign $entry sum count
    dict set target $clock [expr {$sum / $count}]
    puts [format "scan_restitch: mean clock arrival of %d %s port registers %.1f ps" $count $clock [dict get $target $clock]]
}

# Whether a flop's clock passes a clock gate, walked back through the
# tree's buffers and inverters
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# A flop's distance in um from the chain's port
proc port_distance {flop port} {
    set box [[$::block findBTerm $port] getBBox]
    lassign [centre $flop] x y
    return [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($::dbu)}]
}

# Within the tolerance the flop nearest the port wins, a flop behind a clock
# gate counting end_gate_penalty um further; outside it the nearest in
# arrival. (A trial on final9's placement that took the free-tree flop
# nearest the old end whatever its distance put chain 1's last flop
# hundreds of um from scan_out[1], 170.7 ps over the port budget after the
# repairs.)
set end_gate_penalty 100.0
proc pick_end {flops port target excluded} {
    set best ""
    set best_score 0
    foreach flop $flops {
        if {$flop in $excluded} continue
        if {[string match $::sync_first_stage [$flop getName]]} continue
        set off [expr {abs([clock_arrival $flop] - $target)}]
        if {$off > $::end_tolerance} {
            set score [expr {1e6 + $off}]
        } else {
            set score [port_distance $flop $port]
            if {[behind_gate $flop]} { set score [expr {$score + $::end_gate_penalty}] }
        }
        if {$best eq "" || $score < $best_score} {
            set best $flop
            set best_score $score
        }
    }
    return $best
}

proc describe_end {flop port mean} {
    return [format "%s %+.1f ps%s %.0f um from %s" [$flop getName] [expr {[clock_arrival $flop] - $mean}] \
        [expr {[behind_gate $flop] ? " gated" : ""}] [port_distance $flop $port] $port]
}

dict for {chain order} $ordered {
    lassign [dict get $headers $chain] clock scan_in scan_out
    if {![dict exists $target $clock]} { error "scan_restitch: no port register of $clock" }
    set mean [dict get $target $clock]
    set old_head [lindex $order 0]
    set old_tail [lindex $order end]
    set head [pick_end $order $scan_in $mean {}]
    set tail [pick_end $order $scan_out $mean [list $head]]
    set middle [lmap flop $order {expr {$flop eq $head || $flop eq $tail ? [continue] : $flop}}]
    set order [list $head {*}$middle $tail]
    if {[llength $order] != [llength [dict get $chains $chain]]} { error "scan_restitch: chain $chain changed its length at its ends" }
    dict set ordered $chain $order
    puts "scan_restitch: chain $chain head [describe_end $head $scan_in $mean] (was [describe_end $old_head $scan_in $mean]),\
        tail [describe_end $tail $scan_out $mean] (was [describe_end $old_tail $scan_out $mean])"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A shift input is taken off its old net before it joins the new one. A
# buffer left driving nothing once its scan input is gone is removed.
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_if_unread $input
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set scan_out_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_out_buffers 0
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $ordered {
    lassign [dict get $headers $chain] clock scan_in scan_out
    puts $listing "chain $chain $clock [llength $flops] $scan_in $scan_out"
    set previous [port_net $scan_in]
    set position 0
    foreach flop $flops {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
            $si disconnect
            $si connect $previous
            drop_if_unread $old
        }
        set previous [output_net $flop "scan_link_${chain}_$position"]
        puts $listing "  $position [$flop getName]"
        incr position
    }
    # The port's old net keeps the port's name and its functional loads. The
    # netlist writer would then write both nets as the port, so it is renamed.
    # The last flop's output also drives its function, so the port gets a
    # buffer of its own and meets no logic directly. (Run final4 joined the
    # ports to those nets; the repair later buffered fifteen of them for
    # length, and sign-off failed on scan_out[14] and [15].)
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    set functional 0
    foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal]} { incr functional }
    }
    if {$functional} {
        set last [lindex $flops end]
        set buffer [odb::dbInst_create $block $scan_out_buffer scan_out_buf_${chain}]
        set box [$last getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_out_net_${chain}]
        [$buffer findITerm Y] connect $previous
        incr scan_out_buffers
    }
    if {$old ne $previous} {
        $bterm disconnect
        $bterm connect $previous
        if {$old ne "NULL" && [$old getName] eq $scan_out} { $old rename "scan_end_${chain}" }
        drop_if_unread $old
    }
}
close $listing
puts "scan_restitch: leaf changes along the chains $links_before before, $links_after after; $scan_out_buffers scan outputs buffered"
