# ============================================================================
# scan_shift_netlist.tcl : netlist from a database for the DFT simulations
# ============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
