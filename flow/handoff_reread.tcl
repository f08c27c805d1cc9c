# ============================================================================
# handoff_reread.tcl : hand-off netlist and SDC of one mode read back alone
# ============================================================================

# Run through the flow's 'make run' with CORNERS=typical and HANDOFF_MODE
# func or shift. The netlist and the SDC are read as an integrator reads
# them, without the flow's scripts. A warning of the SDC (an object that
# matches nothing among them), an endpoint check that differs from the one
# on the database, or a constraint that differs from the one that the
# database gave fails. In shift the clock gates are held open, and OpenSTA
# passes no clock edge through them, so both sessions list the gated flops
# as unclocked.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
read_verilog $out/txarb.v
link_design txarb

sta::redirect_string_begin
read_sdc $out/txarb_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set failures [regexp -all -line {STA-\d+} $sdc_log]

# ----------------------------------------------------------------------------
# Endpoints against the database session
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [sta::redirect_string_end]
set channel [open $work/txarb_${mode}_setup.txt]
set database_log [read $channel]
close $channel
set unchecked [llength [regexp -all -inline -line {^\s+\S+$} $setup_log]]
puts "handoff_reread: $mode, check_setup lists $unchecked pins on the netlist"
if {$setup_log ne $database_log} {
    puts "handoff_reread: check_setup on the netlist differs from the database session"
    puts -nonewline $setup_log
    incr failures
}
if {$mode eq "func" && [string trim $setup_log] ne ""} {
    puts "handoff_reread: func leaves endpoints unconstrained or unclocked"
    incr failures
}

# ----------------------------------------------------------------------------
# Constraints against the database session
# ----------------------------------------------------------------------------
# write_sdc keeps no fixed order among the derates of the library cells, so
# the lines are compared as sets.
write_sdc -no_timestamp $work/txarb_${mode}_reread.sdc
set sorted {}
foreach name [list txarb_${mode}_flat.sdc txarb_${mode}_reread.sdc] {
    set channel [open $work/$name]
    lappend sorted [lsort [split [read $channel] "\n"]]
    close $channel
}
lassign $sorted database_lines netlist_lines
if {$database_lines ne $netlist_lines} {
    set seen {}
    foreach line $netlist_lines { dict set seen $line 1 }
    set missing 0
    foreach line $database_lines {
        if {![dict exists $seen $line]} { incr missing }
    }
    puts "handoff_reread: the netlist session writes other constraints than the database session, $missing lines of the database's missing"
    incr failures
}

puts "handoff_reread: txarb_$mode.sdc on txarb.v, $failures failures"
if {$failures} { exit 1 }
