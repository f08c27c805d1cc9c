# ============================================================================
# handoff_sdc.tcl : standalone SDC of one mode from the final database
# ============================================================================

# Run through the flow's 'make run' with CORNERS=typical and HANDOFF_MODE
# func or shift. The SDC's mean clock arrival is then the typical corner's.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set mode $::env(HANDOFF_MODE)
set ::handoff_mode $mode
set ::handoff_model 0
source $::env(TXARB_ROOT)/flow/handoff_constraints.tcl

# ----------------------------------------------------------------------------
# Constraints as read on the database
# ----------------------------------------------------------------------------
# handoff_reread.tcl compares the netlist session with both files.
set work $::env(HANDOFF_WORK)
set flat $work/txarb_${mode}_flat.sdc
write_sdc -no_timestamp $flat

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [sta::redirect_string_end]
set channel [open $work/txarb_${mode}_setup.txt w]
puts -nonewline $channel $setup_log
close $channel

# ----------------------------------------------------------------------------
# Merged ports
# ----------------------------------------------------------------------------
# write_sdc gives every port bit its own command, nearly 4,000 lines. The
# commands that differ only in their port are joined, and whole buses are
# named by [*].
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

set channel [open $::env(HANDOFF_OUT)/txarb_$mode.sdc w]
puts $channel "# txarb $mode-mode constraints, written by flow/handoff_sdc.tcl from flow/txarb.sdc"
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
