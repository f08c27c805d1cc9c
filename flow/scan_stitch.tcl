# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

# Chains 0 to 15 hold the core_clk flops and chain 16 the cfg_clk flops, so
# no chain mixes clocks. scan_in[i] feeds chain i and its last flop drives
# scan_out[i].
#
# SDFH has only QN, and QN feeds the next SI, so every stage inverts: a bit
# shifted in at scan_in[i] sits true in even positions (counted from 0 at the
# scan_in end) and inverted in odd ones, and leaves at scan_out[i] inverted
# once more. Functional D and QN are untouched. The chain order is written
# to scan_chains.txt in the results for the shift testbench.
# The flow sources this file inside a procedure; the procedures below share
# these names through the global scope.
global block dbu serpentine_band sync_first_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16
set cfg_chain 16
set serpentine_band 2.7

# A synchronizer's first stage may sit inside a chain but never last, where
# it would drive a port.
set sync_first_stage *stage1_reg*

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walks from a clock pin back through clock gates and buffers to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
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

set domains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', neither core_clk nor cfg_clk"
    }
    dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of serpentine_band um from south to north, run east and west in turn.
proc serpentine {insts} {
    set band [expr {round($::serpentine_band * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The core flops are cut into vertical slices of equal count, west to east.
proc slices {insts count} {
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]] {lindex $item 1}]
    set groups {}
    set total [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend groups [lrange $by_x $first $last]
    }
    return $groups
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
    error "scan_stitch: a chain holds only synchronizer first stages"
}

set chains {}
set index 0
foreach group [slices [dict get $domains core_clk] $core_chains] {
    dict set chains $index [keep_sync_inside [serpentine $group]]
    incr index
}
dict set chains $cfg_chain [keep_sync_inside [serpentine [dict get $domains cfg_clk]]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst chain position} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_chain_${chain}_$position"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low; the tie is removed once its port is taken.
proc take_output_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [driver_of $old]
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 && $driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
    set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "core_clk"}]
    puts $listing "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop $chain $position]
        puts $listing "  $position [$flop getName]"
        incr position
    }
    take_output_port "scan_out\[$chain\]" $previous
    puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
}
close $listing

# Buffers that timing-driven placement added have no supply pins connected
# until the flow's final report, so they are connected here.
global_connect
