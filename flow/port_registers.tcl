# ============================================================================
# port_registers.tcl : output registers placed at their pins
# ============================================================================

# After global placement, the register that launches each output, the gates
# between it and the pin and the gate in front of its D pin are moved to free
# sites at the pin. The tx_data registers otherwise settle beside the payload
# macros, about 335 um from their pins, and the 570 ps left after the output
# delay goes on the wire. Held at the pins through global placement, they
# drew the egress skid entries 90 um west, and the payload bus that then
# crossed the macro row left the global route with 3,831 overflows after 15
# passes (run placeB3), so the rest keeps the placer's positions. A register
# whose output also feeds more than a few cells stays where it is.
global block dbu rows row_count row_height row_y0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TXARB_ROOT)/flow/port_cone.tcl

set max_register_fanout 16
set max_gates 4
set row_window 12

# ----------------------------------------------------------------------------
# Cells to place
# ----------------------------------------------------------------------------
set targets {}
set placed_names [dict create]
set target_of [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [port_cone $bterm 3] registers gates
    set logic [lmap gate $gates {expr {[port_repeater $gate] ? [continue] : $gate}}]
    if {[llength $logic] > $max_gates} continue
    set cells {}
    foreach register $registers {
        set fanout 0
        foreach iterm [$register getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            incr fanout [llength [port_net_loads [$iterm getNet]]]
        }
        if {$fanout > $max_register_fanout} continue
        lappend cells $register
        set d_pin [$register findITerm D]
        if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} continue
        set d_driver [port_net_driver [$d_pin getNet]]
        if {$d_driver eq ""} continue
        set d_gate [$d_driver getInst]
        if {[port_sequential $d_gate]} continue
        if {[llength [port_net_loads [$d_pin getNet]]] != 1} continue
        lappend cells $d_gate
    }
    if {![llength $cells]} continue
    lappend cells {*}$gates
    lassign [port_pin_centre $bterm] pin_x pin_y
    foreach cell $cells {
        if {[dict exists $placed_names [$cell getName]]} continue
        dict set placed_names [$cell getName] 1
        dict set target_of [$cell getName] [list $pin_x $pin_y]
        lappend targets [list $pin_x $pin_y $cell]
    }
}

# The gates within three levels of an input follow when most of their loads
# were moved, to the middle of those loads, if that lies within 120 um of the
# input's pin: such as the egress hold select that tx_ready and the tx_valid
# register make, its inverter and the hold terms of each output register.
# Left where global placement put them, beside the output registers' first
# place by the payload macros, they would take the input east and the select
# back west to the moved registers. Buffers count no level: a gate's loads
# are found through the buffers that the timing-driven placement put behind
# it, and those buffers are removed when the gate moves, for the repair after
# placement to buffer the net again where it now lies.
proc port_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Loads of a gate through buffers: the cells reached and the buffers passed
proc port_input_gate_loads {gate} {
    set loads {}
    set buffers {}
    set nets {}
    foreach out [$gate getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [port_net_loads $net] {
            set inst [$load getInst]
            if {[port_buffer $inst] && [llength $buffers] < 256} {
                lappend buffers $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend loads $inst
            }
        }
    }
    return [list $loads $buffers]
}

set input_gate_reach 120.0
set input_gates 0
set input_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [port_pin_centre $bterm] pin_x pin_y
    # The cone of the input, three gate levels deep, entered through the
    # port's own buffers. Moves are decided from the far end back, so a gate
    # counts the moves of the gates that it drives.
    set cone {}
    set entry [$bterm getNet]
    set frontier {}
    set nets [list $entry]
    while {[llength $nets]} {
        set n [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [port_net_loads $n] {
            set inst [$load getInst]
            if {[port_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend frontier $inst
            }
        }
    }
    for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
        set next {}
        foreach gate [lsort -unique $frontier] {
            if {[port_sequential $gate] || [dict exists $placed_names [$gate getName]]} continue
            lassign [port_input_gate_loads $gate] loads buffers
            if {[llength $loads] > 2048} continue
            lappend cone $gate
            lappend next {*}$loads
        }
        set frontier $next
    }
    foreach gate [lreverse $cone] {
        if {[dict exists $placed_names [$gate getName]]} continue
        lassign [port_input_gate_loads $gate] loads buffers
        set moved_loads 0
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            if {![dict exists $placed_names [$load getName]]} continue
            incr moved_loads
            lassign [dict get $target_of [$load getName]] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        if {[llength $loads] == 0 || 2 * $moved_loads <= [llength $loads]} continue
        # The gate goes to the middle of its moved loads, where that lies near
        # the input's pin.
        set gate_x [expr {round($sum_x / $moved_loads)}]
        set gate_y [expr {round($sum_y / $moved_loads)}]
        if {hypot($gate_x - $pin_x, $gate_y - $pin_y) / $dbu > $input_gate_reach} continue
        dict set placed_names [$gate getName] 1
        dict set target_of [$gate getName] [list $gate_x $gate_y]
        lappend targets [list $gate_x $gate_y $gate]
        lappend input_buffers {*}$buffers
        incr input_gates
    }
}
set input_buffers [lsort -unique [lmap inst $input_buffers {$inst getName}]]
puts "port_registers: $input_gates gates of inputs held at their pins with most of their loads,\
    [llength $input_buffers] buffers behind them removed"
# remove_buffers with no names would strip every buffer
if {[llength $input_buffers]} {
    set removed [dict create]
    foreach name $input_buffers { dict set removed $name 1 }
    set targets [lmap target $targets {
        expr {[dict exists $removed [[lindex $target 2] getName]] ? [continue] : $target}
    }]
    remove_buffers {*}$input_buffers
}

# ----------------------------------------------------------------------------
# Free sites near the pins
# ----------------------------------------------------------------------------
# Each row keeps its occupied spans: every placed cell but those to be moved,
# and hard blockages (not soft or partial ones, which only bound the global
# placer's density).
# Rows are cut by the macros, so the segments of each height are joined
# and the gaps between them count as occupied.
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] \
        [[$row getSite] getWidth] [$row getOrient]]
}
set rows {}
foreach y [lsort -integer [dict keys $segments]] {
    set parts [lsort -integer -index 0 [dict get $segments $y]]
    lassign [lindex $parts 0] x_min x_end y_max site orient
    set gaps {}
    foreach part [lrange $parts 1 end] {
        lassign $part x0 x1
        if {$x0 > $x_end} { lappend gaps [list $x_end $x0] }
        set x_end [expr {max($x_end, $x1)}]
    }
    lappend rows [list $y $y_max $x_min $x_end $site $orient $gaps]
}
set row_count [llength $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_y0 [lindex $rows 0 0]

proc rows_overlapping {y0 y1} {
    set first [expr {max(0, ($y0 - $::row_y0) / $::row_height)}]
    set last [expr {min($::row_count - 1, ($y1 - 1 - $::row_y0) / $::row_height)}]
    set indices {}
    for {set index $first} {$index <= $last} {incr index} { lappend indices $index }
    return $indices
}

proc occupy {x0 y0 x1 y1} {
    foreach index [rows_overlapping $y0 $y1] {
        set row [lindex $::rows $index]
        lset ::rows $index 6 [lsort -integer -index 0 [concat [lindex $row 6] [list [list $x0 $x1]]]]
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[dict exists $placed_names [$inst getName]]} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free span of a row to a target x, or {} if none fits
proc nearest_slot {index width target_x} {
    lassign [lindex $::rows $index] y0 y1 x_min x_max site orient spans
    set best {}
    set start $x_min
    foreach span [concat $spans [list [list $x_max $x_max]]] {
        lassign $span span_x0 span_x1
        set gap_end [expr {min($span_x0, $x_max)}]
        if {$gap_end - $start >= $width} {
            set x [expr {max($start, min($target_x - $width / 2, $gap_end - $width))}]
            set x [expr {$x_min + (($x - $x_min + $site - 1) / $site) * $site}]
            if {$x + $width <= $gap_end} {
                set distance [expr {abs($x + $width / 2 - $target_x)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $x $distance] }
            }
        }
        set start [expr {max($start, $span_x1)}]
    }
    return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set moved 0
set total_distance 0.0
foreach target [lsort -integer -index 1 $targets] {
    lassign $target pin_x pin_y cell
    set width [[$cell getMaster] getWidth]
    set target_x [expr {max([$core xMin], min([$core xMax], $pin_x))}]
    set target_y [expr {max([$core yMin], min([$core yMax] - $row_height, $pin_y - $row_height / 2))}]
    set centre_row [expr {($target_y - $row_y0) / $row_height}]
    set best {}
    for {set offset 0} {$offset <= $row_window} {incr offset} {
        foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
            if {$index < 0 || $index >= $row_count} continue
            set slot [nearest_slot $index $width $target_x]
            if {$slot eq ""} continue
            set cost [expr {[lindex $slot 1] + abs([lindex $rows $index 0] - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index [lindex $slot 0]] }
        }
    }
    if {$best eq ""} {
        puts "port_registers: no free site near [$cell getName]"
        continue
    }
    lassign $best cost index x
    set row [lindex $rows $index]
    $cell setOrient [lindex $row 5]
    $cell setLocation $x [lindex $row 0]
    $cell setPlacementStatus PLACED
    occupy $x [lindex $row 0] [expr {$x + $width}] [lindex $row 1]
    incr moved
    set total_distance [expr {$total_distance + $cost / double($dbu)}]
}
puts [format "port_registers: %d cells held at their pins, mean %.2f um from the pin" \
    $moved [expr {$moved ? $total_distance / $moved : 0}]]
