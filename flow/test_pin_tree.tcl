# ============================================================================
# test_pin_tree.tcl : balanced buffer trees for the test pins
# ============================================================================

# scan_en reaches every scan flop and clock gate, some 20,000 pins. The
# repair of the timing-driven global placement made its net a chain of about
# 60 buffers in series under the fanout limit, 6.4 ns from the port to the
# last scan enable at SS, and run mend3 missed the shift budget by 210 ps.
# After global placement the chain's buffers are removed here, the pins are
# split by halving along the longer side until each group holds at most 24,
# and each group gets a buffer at its centre; the buffers are grouped alike,
# level by level, up to the port. The placement's repair then only sizes the
# tree, and detailed placement legalizes it.

set tree_fanout 24
set tree_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc tree_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {x y iterm} along its longer side until each part is small
proc tree_split {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [tree_split [lrange $sorted $half end] $limit]]
}

# Pins below the port's buffers, and the buffers
proc tree_collect {net sinks_name buffers_name} {
    upvar $sinks_name sinks $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            tree_collect [[$inst findITerm Y] getNet] sinks buffers
        } else {
            lappend sinks $iterm
        }
    }
}

proc tree_build {port_name fanout masters} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "test_pin_tree: no port $port_name"
    }
    set root [$bterm getNet]
    set pins {}
    set old_buffers {}
    tree_collect $root pins old_buffers
    foreach inst $old_buffers {
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set sinks {}
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $root
        lappend sinks [concat [tree_center $iterm] [list $iterm]]
    }
    puts "test_pin_tree: $port_name, [llength $old_buffers] buffers of the placement removed"
    set total [llength $sinks]
    set level 0
    set buffers 0
    while {[llength $sinks] > $fanout} {
        set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set next {}
        set index 0
        foreach group [tree_split $sinks $fanout] {
            set name "${port_name}_tree_${level}_${index}"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block $name]
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            set x [expr {$sum_x / $count - [$master getWidth] / 2}]
            set y [expr {$sum_y / $count - [$master getHeight] / 2}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            set input [$inst findITerm A]
            $input connect $root
            lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $input]
            incr index
            incr buffers
        }
        set sinks $next
        incr level
    }
    puts "test_pin_tree: $port_name, $total pins, $buffers buffers in $level levels, [llength $sinks] at the port"
}

tree_build scan_en $tree_fanout $tree_masters

# The new buffers take the supply rules of the power grid
global_connect
