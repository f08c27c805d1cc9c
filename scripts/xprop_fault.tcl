# ============================================================================
# xprop_fault.tcl : netlist with an open D pin on the tx_valid flop
# ============================================================================

# With D open the flop never takes its reset value, so tx_valid stays
# unknown after reset.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set flop [$block findInst {u_egress.tx_valid$_SDFF_PN0_}]
if {$flop eq "NULL"} { error "xprop_fault: the tx_valid flop is not in the database" }
[$flop findITerm D] disconnect

write_verilog $::env(NETLIST)
