# ============================================================================
# port_cone.tcl : registers and gates between a port and its pin
# ============================================================================

proc port_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc port_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc port_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc port_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers and combinational cells within a few gate levels of a port. An
# output is followed back from the port to the registers that launch it, an
# input forward to those that capture it. Buffers and inverters count no
# level, since the repair adds them. Macros end the walk and are not returned.
proc port_cone {bterm {depth 4}} {
    set net [$bterm getNet]
    set registers {}
    set gates {}
    if {$net eq "NULL"} { return [list $registers $gates] }
    set frontier [list $net]
    set seen [dict create]
    set level 0
    set steps 0
    while {$level < $depth && [llength $frontier] && $steps < 24} {
        incr steps
        set next {}
        set repeaters_only 1
        foreach net $frontier {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set iterm [port_net_driver $net]
                set iterms [expr {$iterm eq "" ? {} : [list $iterm]}]
            } else {
                set iterms [port_net_loads $net]
            }
            foreach iterm $iterms {
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[[$inst getMaster] isBlock]} continue
                if {[port_sequential $inst]} {
                    lappend registers $inst
                    continue
                }
                lappend gates $inst
                if {![port_repeater $inst]} { set repeaters_only 0 }
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
                    if {[$bterm getIoType] eq "OUTPUT" && [$pin isInputSignal]} { lappend next $pin_net }
                    if {[$bterm getIoType] ne "OUTPUT" && [$pin isOutputSignal]} { lappend next $pin_net }
                }
            }
        }
        set frontier $next
        if {!$repeaters_only} { incr level }
    }
    return [list $registers $gates]
}

proc port_pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
