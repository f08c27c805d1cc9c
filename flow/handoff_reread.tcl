# ============================================================================
# handoff_reread.tcl : hand-off netlist and SDC read back alone
# ============================================================================

# Run through the flow's 'make run' with CORNERS=typical. The netlist and
# the SDC are read as an integrator reads them, without the flow's scripts.
# A warning of the SDC, an unconstrained endpoint, or a constraint that
# differs from the one that the database gave fails.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set out $::env(HANDOFF_OUT)
read_verilog $out/txarb.v
link_design txarb

sta::redirect_string_begin
read_sdc $out/txarb.sdc
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set failures [regexp -all -line {STA-\d+} $sdc_log]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} { incr failures }

set work $::env(HANDOFF_WORK)
write_sdc -no_timestamp $work/txarb_reread.sdc
if {[catch {exec diff -q $work/txarb_flat.sdc $work/txarb_reread.sdc} difference]} {
    puts "handoff_reread: [lindex [split $difference "\n"] 0]"
    incr failures
}

puts "handoff_reread: txarb.sdc on txarb.v, $failures failures"
if {$failures} { exit 1 }
