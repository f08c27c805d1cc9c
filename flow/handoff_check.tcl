# ============================================================================
# handoff_check.tcl : pins, layers, arcs and constraints of hand-off views
# ============================================================================

# Usage: tclsh flow/handoff_check.tcl HANDOFF_FOLDER TECHNOLOGY_LEF
# Every miss is printed, and any miss exits 1.
lassign $argv folder technology_lef
set failures {}
proc fail {text} { lappend ::failures $text }

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set top_metal 7
set pin_layers {M4 M5 M6 M7}
set supply_layer M7
set corners {ss tt ff}
set modes {func shift}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
# Port bits from the declarations of the flat module txarb
set ports {}
set netlist [open [file join $folder txarb.v] r]
set module ""
while {[gets $netlist line] >= 0} {
    if {$module eq ""} {
        regexp {^module\s+(\S+)} $line -> module
        continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} continue
    if {$msb eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
close $netlist
if {$module ne "txarb"} { fail "netlist: txarb.v holds module {$module}, not txarb" }
if {![dict size $ports]} { fail "netlist: txarb.v declares no port" }

# The netlist with supplies is module txarb with VDD and VSS added
set supplied [read_file [file join $folder txarb_pg.v]]
foreach supply {VDD VSS} {
    if {![regexp "\\n\\s*inout $supply;" $supplied]} { fail "netlist: txarb_pg.v has no supply port $supply" }
}
if {![regexp {^module txarb \(} $supplied]} { fail "netlist: txarb_pg.v does not start with module txarb" }
unset supplied

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Layers of the cut technology, in their LEF order
set layer_type {}
set metals {}
foreach {-> name type} [regexp -all -inline {\nLAYER\s+(\S+)\s+TYPE\s+(\S+)\s*;} [read_file $technology_lef]] {
    dict set layer_type $name $type
    if {$type eq "ROUTING"} { lappend metals $name }
}
if {[lindex $metals end] ne "M$top_metal"} {
    fail "technology: the top routing layer is [lindex $metals end], not M$top_metal"
}

set abstract [read_file [file join $folder txarb.lef]]
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $abstract -> width height]} {
    fail "abstract: txarb.lef has no SIZE"
    set width 0
    set height 0
}

# Pins and their shapes, {name {use {layer x0 y0 x1 y1} ...}}
set pins {}
set layer_count {}
set pin ""
foreach line [split $abstract "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use SIGNAL
        set shapes {}
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        dict incr layer_count $layer
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        dict set pins $pin [list $use $shapes]
        set pin ""
    }
}

# Every layer named in the abstract exists in the cut technology
dict for {layer count} $layer_count {
    if {![dict exists $layer_type $layer]} { fail "abstract: $count shape(s) on $layer, which the M$top_metal stack lacks" }
}

# A signal pin touches exactly the edge that its interface faces
proc edges_touched {x0 y0 x1 y1} {
    set touched {}
    if {$y1 == $::height} { lappend touched north }
    if {$x0 == 0} { lappend touched west }
    if {$y0 == 0} { lappend touched south }
    if {$x1 == $::width} { lappend touched east }
    return $touched
}

set edge_count {north 0 west 0 south 0 east 0 inside 0}
set signal_count 0
dict for {name pin} $pins {
    lassign $pin use shapes
    if {![llength $shapes]} {
        fail "abstract: pin $name has no shape"
        continue
    }
    if {$use in {POWER GROUND}} {
        foreach shape $shapes {
            if {[lindex $shape 0] ne $supply_layer} { fail "abstract: supply $name has a shape on [lindex $shape 0]" }
        }
        continue
    }
    incr signal_count
    if {![dict exists $ports $name]} { fail "abstract: pin $name is no port of txarb.v" }
    set wanted [expr {[regexp {^(tx_|fc_|cfg_)} $name] ? "west" : "north"}]
    set edges {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $pin_layers} { fail "abstract: pin $name is on $layer" }
        foreach edge [edges_touched $x0 $y0 $x1 $y1] { dict set edges $edge 1 }
    }
    set edges [dict keys $edges]
    if {![llength $edges]} { set edges inside }
    foreach edge $edges { dict incr edge_count $edge }
    if {$edges ne [list $wanted]} { fail "abstract: pin $name touches {$edges}, not $wanted" }
}
dict for {name direction} $ports {
    if {![dict exists $pins $name]} { fail "abstract: port $name of txarb.v has no pin" }
}
foreach supply {VDD VSS} {
    if {![dict exists $pins $supply]} { fail "abstract: no $supply pin" }
}
puts [format "handoff_check: abstract %s x %s um, %d signal pins (north %d, west %d, south %d, east %d, inside %d), %d ports in txarb.v" \
    $width $height $signal_count {*}[dict values $edge_count] [dict size $ports]]
puts "handoff_check: abstract layers [lsort [dict keys $layer_count]]"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each model has the ports of the netlist, and its largest clock-to-output
# delay falls from the slow corner to the fast one, which a model written
# with the wrong corner loaded would not show.
set previous ""
foreach corner $corners {
    set path [file join $folder txarb_$corner.lib]
    if {![file exists $path]} {
        fail "model: $path is missing"
        continue
    }
    set model [read_file $path]
    if {![regexp "\\n\\s*library \\(txarb_$corner\\)" "\n$model"] || ![regexp {\n\s*cell \("?txarb"?\)} $model]} {
        fail "model: $path is not library txarb_$corner with cell txarb"
    }
    # Each pin group runs to the next, and an arc is a timing group in it
    set model_pins {}
    set starts [regexp -all -indices -inline {\n\s*pin\("[^"]+"\)} $model]
    lappend starts [list [string length $model] 0]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set begin [lindex $starts $index 0]
        set end [lindex $starts $index+1 0]
        set group [string range $model $begin $end]
        regexp {pin\("([^"]+)"\)} $group -> name
        dict set model_pins $name [regexp -all {timing_type :} $group]
    }
    set without_arc 0
    dict for {name direction} $ports {
        if {![dict exists $model_pins $name]} {
            fail "model: txarb_$corner.lib lacks port $name"
        } elseif {![dict get $model_pins $name]} {
            incr without_arc
            fail "model: txarb_$corner.lib gives $name no arc"
        }
    }
    set arcs [regexp -all {timing_type : (setup|hold)_rising;} $model]
    set outputs [regexp -all {timing_type : rising_edge;} $model]
    set slowest 0.0
    foreach {-> values} [regexp -all -inline {timing_type : rising_edge;\s*cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} $model] {
        foreach value [split $values ","] { set slowest [expr {max($slowest, $value)}] }
    }
    puts [format "handoff_check: txarb_%s.lib, %d pins, %d ports without an arc, %d setup and hold arcs, %d clock-to-output arcs, slowest %.1f ps" \
        $corner [dict size $model_pins] $without_arc $arcs $outputs $slowest]
    if {!$outputs} { fail "model: txarb_$corner.lib has no clock-to-output arc" }
    if {$previous ne "" && $slowest >= [lindex $previous 1]} {
        fail "model: txarb_$corner.lib is no faster than txarb_[lindex $previous 0].lib"
    }
    set previous [list $corner $slowest]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode's SDC is plain SDC, read without the flow: known commands only,
# no variable, no file read, every port delay a number, and a -min and a
# -max delay on every port but the clocks and the resets. Its core_clk
# period must be that of its mode, func holds both test pins at 0 and shift
# holds neither.
set sdc_commands {current_design create_clock set_clock_uncertainty set_propagated_clock
    set_input_delay set_output_delay set_max_delay set_false_path set_load set_driving_cell
    set_case_analysis set_timing_derate}
set sdc_queries {get_ports get_pins get_clocks get_lib_cells list}
set mode_period {func 1250 shift 10000}
set mode_case {func 0 shift none}
set undelayed {core_clk cfg_clk core_rst_n cfg_rst_n}

set bus_bits {}
dict for {name direction} $ports {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict lappend bus_bits $bus $name }
}

foreach mode $modes {
    set file txarb_$mode.sdc
    set path [file join $folder $file]
    if {![file exists $path]} {
        fail "sdc: $path is missing"
        continue
    }
    set text [string map [list "\\\n" " "] [read_file $path]]
    set delays {}
    set commands 0
    foreach command [split $text "\n"] {
        set command [string trim $command]
        if {$command eq "" || [string index $command 0] eq "#"} continue
        incr commands
        set word [lindex [split $command] 0]
        if {$word ni $sdc_commands} { fail "sdc: $file uses $word" }

        # Names in braces are literal, and may hold \$ and brackets
        set bare [regsub -all {\{[^\{\}]*\}} $command {{}}]
        if {[string first "\$" $bare] >= 0} { fail "sdc: $file names a variable in {$command}" }
        foreach {-> query} [regexp -all -inline {\[([^\s\[\]]+)} $bare] {
            if {$query ni $sdc_queries} { fail "sdc: $file calls $query in {$command}" }
        }
        if {$word ni {set_input_delay set_output_delay}} continue
        if {![regexp {^\S+\s+-?\d+(\.\d+)?\s} $command]} {
            fail "sdc: $file gives a $word whose delay is not a number: [string range $command 0 80]"
        }
        set sides [expr {[regexp {\s-max\s} $command] ? "max" : [regexp {\s-min\s} $command] ? "min" : "min max"}]
        foreach {-> names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $command] {
            foreach name $names {
                set bits [list $name]
                if {[regexp {^(.+)\[\*\]$} $name -> bus] && [dict exists $bus_bits $bus]} {
                    set bits [dict get $bus_bits $bus]
                }
                foreach bit $bits {
                    if {![dict exists $ports $bit]} {
                        fail "sdc: $file names $bit, which is no port of txarb.v"
                        continue
                    }
                    foreach side $sides { dict set delays $bit $side 1 }
                }
            }
        }
    }
    set missing 0
    dict for {name direction} $ports {
        if {$name in $undelayed} continue
        foreach side {min max} {
            if {![dict exists $delays $name $side]} {
                incr missing
                fail "sdc: $file gives $name no -$side delay"
            }
        }
    }
    if {![regexp "create_clock -name core_clk -period [dict get $mode_period $mode]\\.0+ " $text]} {
        fail "sdc: $file does not give core_clk the $mode period of [dict get $mode_period $mode] ps"
    }
    set case [dict get $mode_case $mode]
    if {$case eq "none"} {
        if {[regexp {\nset_case_analysis } $text]} {
            fail "sdc: $file holds a pin by case analysis"
        }
    } elseif {![regexp "\\nset_case_analysis $case \\\[get_ports \\{scan_en test_mode\\}\\\]" $text]} {
        fail "sdc: $file does not hold scan_en and test_mode at $case"
    }
    puts [format "handoff_check: %s, %d commands, %d ports with a delay, %d delays missing" \
        $file $commands [dict size $delays] $missing]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach corner $corners {
    set path [file join $folder txarb_$corner.spef]
    if {![file exists $path]} {
        fail "parasitics: $path is missing"
        continue
    }
    set channel [open $path r]
    set head [read $channel 400]
    close $channel
    if {![regexp {\*DESIGN "txarb"} $head]} { fail "parasitics: txarb_$corner.spef is not of design txarb" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures { puts "CHECK FAIL $failure" }
if {[llength $failures]} {
    puts "handoff_check: [llength $failures] failures"
    exit 1
}
puts "handoff_check: pass"
