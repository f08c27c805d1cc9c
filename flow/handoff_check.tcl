# ============================================================================
# handoff_check.tcl : pins, layers and corners of the hand-off views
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
    set model_pins {}
    foreach {-> name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $model] { dict set model_pins $name 1 }
    dict for {name direction} $ports {
        if {![dict exists $model_pins $name]} { fail "model: txarb_$corner.lib lacks port $name" }
    }
    set arcs [regexp -all {timing_type : (setup|hold)_rising;} $model]
    set outputs [regexp -all {timing_type : rising_edge;} $model]
    set slowest 0.0
    foreach {-> values} [regexp -all -inline {timing_type : rising_edge;\s*cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)} $model] {
        foreach value [split $values ","] { set slowest [expr {max($slowest, $value)}] }
    }
    puts [format "handoff_check: txarb_%s.lib, %d pins, %d setup and hold arcs, %d clock-to-output arcs, slowest %.1f ps" \
        $corner [dict size $model_pins] $arcs $outputs $slowest]
    if {!$outputs} { fail "model: txarb_$corner.lib has no clock-to-output arc" }
    if {$previous ne "" && $slowest >= [lindex $previous 1]} {
        fail "model: txarb_$corner.lib is no faster than txarb_[lindex $previous 0].lib"
    }
    set previous [list $corner $slowest]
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
