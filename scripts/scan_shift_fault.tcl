# ============================================================================
# scan_shift_fault.tcl : netlist with two broken chains for the shift test
# ============================================================================

# Chain 3 has the SI nets of positions 100 and 400 swapped, which leaves a
# chain 300 flops short and a loop. Chain 9 has SI of position 500 tied low.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set listing [open $::env(CHAINS)]
set chain -1
while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {[regexp {^\s+(\d+)\s+(\S+)\s*$} $line -> position name]} {
        set flop($chain,$position) $name
    }
}
close $listing

proc scan_input {chain position} {
    set inst [$::block findInst $::flop($chain,$position)]
    if {$inst eq "NULL"} { error "scan_shift_fault: $::flop($chain,$position) is not in the database" }
    return [$inst findITerm SI]
}

# Swapped links
set first [scan_input 3 100]
set second [scan_input 3 400]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Tied input
set tied [scan_input 9 500]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set tie_net [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $tie_net
$tied disconnect
$tied connect $tie_net

write_verilog $::env(NETLIST)
