# ============================================================================
# handoff_views.tcl : abstract, netlists and SDC of the final database
# ============================================================================

# Run through the flow's 'make run' with CORNERS=typical. The SDC's mean
# clock arrival is then the typical corner's.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
set out $::env(HANDOFF_OUT)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out/txarb.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The logical netlist leaves out taps and fill, which have no function. The
# netlist with supplies keeps them, because LVS and power-aware simulation
# see every cell.
write_verilog -remove_cells [find_physical_only_masters] $out/txarb.v
write_verilog -include_pwr_gnd $out/txarb_pg.v

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_spef $::env(HANDOFF_SPEF)
set ::handoff_drivers 1
source $::env(TXARB_ROOT)/flow/handoff_constraints.tcl
set flat $::env(HANDOFF_WORK)/txarb_flat.sdc
write_sdc -no_timestamp $flat

# write_sdc gives every port bit its own command, nearly 4,000 lines. The
# commands that differ only in their port are joined, and whole buses are
# named by [*]. handoff_reread.tcl compares the result with the flat file.
set bus_width {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.+)\[\d+\]$} [$bterm getName] -> bus]} { dict incr bus_width $bus }
}
set channel [open $flat]
set order {}
set groups {}
while {[gets $channel line] >= 0} {
    if {[regexp {^(.*) \[get_ports \{(\S+)\}\]$} $line -> command port]} {
        if {![dict exists $groups $command]} { lappend order [list group $command] }
        dict lappend groups $command $port
    } else {
        lappend order [list line $line]
    }
}
close $channel

set channel [open $out/txarb.sdc w]
puts $channel "# txarb func-mode constraints, written by flow/handoff_views.tcl from flow/txarb.sdc"
puts $channel "# on [file tail $::env(HANDOFF_DATABASE)] with [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks. Times in ps, capacitance in fF."
foreach entry $order {
    lassign $entry kind text
    if {$kind eq "line"} {
        puts $channel $text
        continue
    }
    set bits {}
    set names {}
    foreach port [dict get $groups $text] {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
            dict lappend bits $bus $port
        } else {
            lappend names $port
        }
    }
    dict for {bus ports} $bits {
        if {[llength $ports] == [dict get $bus_width $bus]} {
            lappend names "$bus\[*\]"
        } else {
            lappend names {*}$ports
        }
    }
    puts $channel "$text \[get_ports {[join $names]}\]"
}
close $channel
