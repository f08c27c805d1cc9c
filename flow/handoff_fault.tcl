# ============================================================================
# handoff_fault.tcl : hand-off views with planted faults
# ============================================================================

# Usage: tclsh flow/handoff_fault.tcl HANDOFF_FOLDER WORK_FOLDER FAULT_FOLDER
# The faults are a north pin moved to the south edge, a pin shape on M8, an
# output without arcs in the TT model, and in the func SDC an input delay
# given as an expression and a port name that matches nothing.
lassign $argv source work fault

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc replace_once {text old new what} {
    set at [string first $old $text]
    if {$at < 0} { error "handoff_fault: no $what to damage" }
    return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

# The group that opens at index start, up to its closing brace
proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {!$depth} { return $index }
            }
        }
    }
    error "handoff_fault: unbalanced group at $start"
}

file delete -force $fault
file mkdir $fault/views $fault/work
foreach name {txarb.v txarb_pg.v txarb_ss.lib txarb_ff.lib} {
    file copy $source/$name $fault/views/$name
}
foreach name {txarb_ss.spef txarb_tt.spef txarb_ff.spef} {
    file link -symbolic $fault/views/$name [file normalize $source/$name]
}
foreach name {txarb_func_flat.sdc txarb_func_setup.txt} {
    file copy $work/$name $fault/work/$name
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# dma_valid keeps its shapes, moved down to y = 0. dma_ready gets a second
# shape on M8.
set abstract [read_file $source/txarb.lef]
set start [string first "\n  PIN dma_valid\n" $abstract]
set end [string first "\n  END dma_valid\n" $abstract $start]
if {$start < 0 || $end < 0} { error "handoff_fault: no pin dma_valid" }
set moved {}
foreach line [split [string range $abstract $start $end] "\n"] {
    if {[regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
        set line [format "%s %s 0 %s %.3f ;" $head $x0 $x1 [expr {$y1 - $y0}]]
    }
    lappend moved $line
}
set abstract [string replace $abstract $start $end [join $moved "\n"]]

set start [string first "\n  PIN dma_ready\n" $abstract]
set port [string first "\n      LAYER " $abstract $start]
if {$start < 0 || $port < 0} { error "handoff_fault: no pin dma_ready" }
set abstract [string replace $abstract $port $port "\n      LAYER M8 ;\n        RECT 100 124.5 100.2 124.79 ;\n"]
write_file $fault/views/txarb.lef $abstract

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set model [read_file $source/txarb_tt.lib]
set start [string first "pin(\"tx_valid\")" $model]
if {$start < 0} { error "handoff_fault: no pin tx_valid in txarb_tt.lib" }
set end [group_end $model $start]
set group [string range $model $start $end]
while {[set timing [string first "timing()" $group]] >= 0} {
    set group [string replace $group $timing [group_end $group $timing] ""]
}
write_file $fault/views/txarb_tt.lib [string replace $model $start $end $group]

# ----------------------------------------------------------------------------
# Func SDC
# ----------------------------------------------------------------------------
set constraints [read_file $source/txarb_func.sdc]
set constraints [replace_once $constraints "set_input_delay 625.0000 " "set_input_delay \[expr {600 + 25}\] " "625 ps input delay"]
set constraints [replace_once $constraints " tx_ready " " tx_ready_fault " "tx_ready port"]
write_file $fault/views/txarb_func.sdc $constraints

# ----------------------------------------------------------------------------
# Shift SDC
# ----------------------------------------------------------------------------
set constraints [read_file $source/txarb_shift.sdc]
append constraints "set_case_analysis 1 \[get_ports {scan_en test_mode}\]\n"
write_file $fault/views/txarb_shift.sdc $constraints

puts "handoff_fault: views with faults in $fault/views"
