# ============================================================================
# cut_stack.tcl : ASAP7 run-time platform cut to the M7 stack
# ============================================================================
#
# Usage: tclsh flow/cut_stack.tcl [SOURCE_PLATFORM] [TARGET_PLATFORM]
#
# Every file of the source platform is linked into the target unchanged,
# except the ones below, which are written without the layers above M7.

set source [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$env(FLOW_HOME)/platforms/asap7"}]]
set target [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/platform/asap7_m7"}]]

# V9 and Pad sit on M9. Left in the LEF they would follow M7 in the layer
# order and read as a via from M7, so they go with M8 and M9.
set cut_layers {V7 M8 V8 M9 V9 Pad}
set cut_gds    {75 80 85 90 95}
set top_metal  7

set edited {
    lef/asap7_tech_1x_201209.lef
    KLayout/asap7.lyt
    KLayout/asap7.lyp
    setRC.tcl
    rcx_patterns.rules
    openRoad/make_tracks.tcl
}

# ----------------------------------------------------------------------------
# File and layer procedures
# ----------------------------------------------------------------------------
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

proc names_cut {line} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $::cut_layers} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Stamp
# ----------------------------------------------------------------------------
# The stamp hashes this script, the listing of the source platform and every
# edited input, so a changed kit or a changed cut rebuilds the platform.
set listing [lsort [glob -nocomplain -tails -directory $source *]]
set hashed [list [info script]]
foreach path $edited { lappend hashed [file join $source $path] }
set stamp_text "[exec sha256sum {*}$hashed]\n$source\n$listing\n"
set stamp_file [file join $target .stamp]
if {[file exists $stamp_file] && [read_file $stamp_file] eq $stamp_text} {
    puts "cut_stack: $target is up to date"
    exit 0
}

set staging "$target.staging"
file delete -force $staging
file mkdir $staging

# ----------------------------------------------------------------------------
# Links to the unchanged files
# ----------------------------------------------------------------------------
set edited_dirs {}
foreach path $edited {
    set dir [file dirname $path]
    while {$dir ne "."} {
        dict set edited_dirs $dir 1
        set dir [file dirname $dir]
    }
}

proc link_tree {source staging relative edited edited_dirs} {
    foreach name [lsort [glob -nocomplain -tails -directory [file join $source $relative] *]] {
        set path [expr {$relative eq "" ? $name : "$relative/$name"}]
        if {$path in $edited} continue
        if {[dict exists $edited_dirs $path]} {
            file mkdir [file join $staging $path]
            link_tree $source $staging $path $edited $edited_dirs
        } else {
            file link -symbolic [file join $staging $path] [file join $source $path]
        }
    }
}
link_tree $source $staging "" $edited $edited_dirs

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
# A LAYER, VIA or VIARULE block runs to the next END at the start of a line
# (the stock VIA89 closes with "END VIA12"). Blocks that are or touch a cut
# layer are dropped.
set kept {}
set block {}
set inside 0
foreach line [split [read_file [file join $source lef/asap7_tech_1x_201209.lef]] "\n"] {
    if {!$inside && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set inside 1
        set block [list $line]
        set drop [expr {$kind eq "LAYER" && $name in $cut_layers}]
        continue
    }
    if {$inside} {
        lappend block $line
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in $cut_layers} { set drop 1 }
        if {[regexp {^END\M} $line]} {
            set inside 0
            if {!$drop} { lappend kept {*}$block }
        }
        continue
    }
    lappend kept $line
}
write_file [file join $staging lef/asap7_tech_1x_201209.lef] [join $kept "\n"]

# ----------------------------------------------------------------------------
# KLayout technology and layer properties
# ----------------------------------------------------------------------------
set kept {}
foreach line [split [read_file [file join $source KLayout/asap7.lyt]] "\n"] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$} $line -> head entries tail]} {
        set entries [lmap entry [split $entries ";"] {
            regexp {^'(\S+?)(\.\S+)? :} $entry -> layer
            if {$layer in $cut_layers} continue
            set entry
        }]
        set line "$head[join $entries ";"]$tail"
    } elseif {[regexp {<(connection|symbols)>} $line] && [names_cut $line]} {
        continue
    }
    lappend kept $line
}
write_file [file join $staging KLayout/asap7.lyt] [join $kept "\n"]

set kept {}
set block {}
set inside 0
foreach line [split [read_file [file join $source KLayout/asap7.lyp]] "\n"] {
    if {[regexp {^\s*<properties>} $line]} {
        set inside 1
        set block [list $line]
        set drop 0
        continue
    }
    if {$inside} {
        lappend block $line
        if {[regexp {<source>(\d+)/} $line -> number] && $number in $cut_gds} { set drop 1 }
        if {[regexp {</properties>} $line]} {
            set inside 0
            if {!$drop} { lappend kept {*}$block }
        }
        continue
    }
    lappend kept $line
}
write_file [file join $staging KLayout/asap7.lyp] [join $kept "\n"]

# ----------------------------------------------------------------------------
# Wire and via resistance, routing tracks
# ----------------------------------------------------------------------------
foreach path {setRC.tcl openRoad/make_tracks.tcl} {
    set kept {}
    foreach line [split [read_file [file join $source $path]] "\n"] {
        if {[regexp {^\s*(set_layer_rc|make_tracks)\M} $line] && [names_cut $line]} continue
        lappend kept $line
    }
    write_file [file join $staging $path] [join $kept "\n"]
}

# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# A table is a "Metal N ..." header up to the next one. Tables of the metals
# above M7 go, as do those that name one as the layer above or below. The
# new top metal keeps empty UNDER and DIAGUNDER headers and no OVERUNDER,
# the form that the stock file gives its own top metal.
set kept {}
set drop 0
foreach line [split [read_file [file join $source rcx_patterns.rules]] "\n"] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend kept "LayerCount $top_metal"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> metal kind rest]} {
        set others [regexp -all -inline {\d+} $rest]
        set drop [expr {$metal > $top_metal}]
        foreach other $others {
            if {$other > $top_metal} { set drop 1 }
        }
        if {$metal == $top_metal && $kind eq "OVERUNDER"} { set drop 1 }
        if {!$drop && $metal == $top_metal && $kind in {UNDER DIAGUNDER} && $others eq ""} {
            lappend kept $line "WIDTH Table 0 entries: " ""
            set drop 1
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set drop 0
    }
    if {!$drop} { lappend kept $line }
}
write_file [file join $staging rcx_patterns.rules] [join $kept "\n"]

# ----------------------------------------------------------------------------
# Swap into place
# ----------------------------------------------------------------------------
write_file [file join $staging .stamp] $stamp_text
file delete -force $target
file mkdir [file dirname $target]
file rename $staging $target
puts "cut_stack: wrote $target without [join $cut_layers {, }]"
