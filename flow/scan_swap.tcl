# ============================================================================
# scan_swap.tcl : DFFHQN flops replaced by their SDFH scan twins
# ============================================================================

# The flow's scan_replace crashes on ASAP7, so the swap is done here on the
# database. The masters differ in pins, so each flop is rebuilt as a new
# instance of the twin, rewired and given the old name, which equivalence
# matches against the RTL. SE goes to scan_en now; SI is wired when the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} { dict incr kept $master_name }
        continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan_swap"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH"
dict for {master_name count} $kept {
    puts "scan_swap: $count $master_name kept, no scan twin"
}
