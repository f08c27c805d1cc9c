# ============================================================================
# floorplan.tcl : txarb macro row and pins
# ============================================================================

# The procedures below share these names through the global scope.
global block dbu core_x0 die_x0 die_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------
# Macros are found by master and told apart by their instance paths. Payload
# and header macros share a master; lane and bank numbers are the first
# numbers after "lane" and "bank" in the path.
proc find_macros {master patterns} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc index_after {inst word} {
    if {![regexp "${word}\\D*?(\\d+)" [$inst getName] -> number]} {
        error "floorplan: no $word number in [$inst getName]"
    }
    return $number
}

proc by_index {insts word} {
    set table {}
    foreach inst $insts { dict set table [index_after $inst $word] $inst }
    return $table
}

proc expect_count {name insts count} {
    if {[llength $insts] != $count} {
        error "floorplan: expected $count $name macros, found [llength $insts]"
    }
}

set payload   [find_macros fakeram_256x128 *payload*]
set header    [find_macros fakeram_256x128 *header*]
set metadata  [find_macros fakeram7_256x34 *]
set cell_link [find_macros fakeram7_256x32 *]
set queue_rf  [find_macros fakeregfile_128x64 {*u_queue.*}]
set drr_rf    [find_macros fakeregfile_128x64 {*u_drr.*}]
expect_count payload   $payload   8
expect_count header    $header    2
expect_count metadata  $metadata  2
expect_count cell_link $cell_link 2
expect_count queue_rf  $queue_rf  2
expect_count drr_rf    $drr_rf    2

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# One row flush with the south core edge and ending at the east core edge.
# Each pair is a west column mirrored (MY) and an east column in R0, so the
# pins of both (all on the left edge of the master) face the channel between
# them. Backs of neighbouring pairs abut.
#
# A channel holds about five hold buffers (BUFx2, 0.073 um2) per macro input
# besides the logic at the pins. The regfile channel is the fullest: four
# macros of 144 inputs need about 210 um2 of its rows. Its 840 pin wires
# leave north on M3 and M5, and at 10 um the trial global route overflowed
# on M4 in this channel and the link channel, so both are wider than the
# rows alone need.
set regfile_channel 13.0
set link_channel    11.0
set wide_channel    12.0

set header_banks [by_index $header bank]
set metadata_banks [by_index $metadata bank]
set link_banks [by_index $cell_link bank]
set lanes {}
foreach inst $payload {
    dict set lanes [index_after $inst lane] [index_after $inst bank] $inst
}

# Pairs from west to east: {channel west_column east_column}, a column being
# its macros from south to north.
set pairs [list \
    [list $regfile_channel $queue_rf $drr_rf] \
    [list $link_channel \
        [list [dict get $link_banks 0] [dict get $metadata_banks 0]] \
        [list [dict get $link_banks 1] [dict get $metadata_banks 1]]] \
    [list $wide_channel [list [dict get $header_banks 0]] [list [dict get $header_banks 1]]]]
foreach lane {0 1 2 3} {
    lappend pairs [list $wide_channel \
        [list [dict get $lanes $lane 0]] [list [dict get $lanes $lane 1]]]
}

proc column_width {column} {
    set width 0
    foreach inst $column {
        set width [expr {max($width, [[$inst getMaster] getWidth] / double($::dbu))}]
    }
    return $width
}

# Snap to the placement sites so that the channel rows line up.
proc snap {value} {
    return [expr {$::core_x0 + round(($value - $::core_x0) / 0.054) * 0.054}]
}

# A column shorter than the tallest is spread over the same height, its
# macros spaced evenly, so that a gap crosses it. Run final7's router left 673
# of its 730 markers over and beside the regfile pair (x 195-230, y 15-80 um),
# 286 of them on M6: the regfiles block M1 to M4 and their pins line the
# channel over its whole depth, so below the 67.2 um top of the stacked
# regfiles the channel opened only to the north, and wires bound west from it
# could cross the column on M6 alone. The 16.8 um gap between the two regfiles
# of each column gives those wires M2 and M4 across the pair at mid height,
# and the column ends level with the rest of the row.
proc column_height {column} {
    set height 0
    foreach inst $column {
        set height [expr {$height + [[$inst getMaster] getHeight] / double($::dbu)}]
    }
    return $height
}
set row_height 0
foreach pair $pairs {
    lassign $pair channel west east
    set row_height [expr {max($row_height, [column_height $west], [column_height $east])}]
}
proc column_gap {column} {
    if {[llength $column] < 2} { return 0 }
    return [expr {($::row_height - [column_height $column]) / ([llength $column] - 1)}]
}

set row_width 0
foreach pair $pairs {
    lassign $pair channel west east
    set row_width [expr {$row_width + [column_width $west] + $channel + [column_width $east]}]
}
set x [snap [expr {$core_x1 - $row_width}]]
if {$x < $core_x0 + 40} {
    error "floorplan: macro row of [format %.1f $row_width] um leaves no west end in a core [format %.1f [expr {$core_x1 - $core_x0}]] um wide"
}

set pair_spans {}
foreach pair $pairs {
    lassign $pair channel west east
    set pair_x0 $x
    set west_width [column_width $west]
    set y $core_y0
    set gap [column_gap $west]
    foreach inst $west {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$x + $west_width - $width}] $y] -orientation MY
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
    }
    set x [snap [expr {$x + $west_width + $channel}]]
    set y $core_y0
    set gap [column_gap $east]
    foreach inst $east {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
    }
    set x [expr {$x + [column_width $east]}]
    lappend pair_spans [list $pair_x0 $x]
}
set row_x0 [lindex $pair_spans 0 0]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are spread evenly over a span of an edge, in the order given, and
# fixed there. North pins are on M5, west pins on M4.
proc bits {name high low} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc spread_north {names x0 x1} {
    set step [expr {($x1 - $x0) / double([llength $names])}]
    if {$step < 0.096} {
        error "floorplan: [llength $names] pins do not fit between $x0 and $x1 um"
    }
    set x [expr {$x0 + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $::die_y1] \
            -pin_size {0.024 0.096} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

proc spread_west {names y0 y1} {
    set step [expr {($y1 - $y0) / double([llength $names])}]
    if {$step < 0.096} {
        error "floorplan: [llength $names] pins do not fit between $y0 and $y1 um"
    }
    set y [expr {$y0 + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $::die_x0 $y] \
            -pin_size {0.096 0.024} -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# DMA data, each lane above its pair; test pins keep the east end.
set test_span 12.0
foreach lane {0 1 2 3} {
    lassign [lindex $pair_spans [expr {3 + $lane}]] x0 x1
    if {$lane == 3} { set x1 [expr {$x1 - $test_span}] }
    spread_north [bits dma_data [expr {128 * $lane + 127}] [expr {128 * $lane}]] $x0 $x1
}

# DMA header and control above the header pair, clock and reset at the middle.
set middle [expr {($die_x0 + $die_x1) / 2}]
lassign [lindex $pair_spans 2] header_x0 header_x1
set control [concat dma_valid dma_ready dma_sop dma_eop [bits dma_class 1 0] \
    [bits dma_func 7 0] [bits dma_last_bytes 6 0] [bits dma_class_room 2 0]]
set header_pins [concat [bits dma_hdr 127 0] $control]
if {$middle > $header_x0 && $middle < $header_x1} {
    set split [expr {int([llength $header_pins] * ($middle - $header_x0) / ($header_x1 - $header_x0))}]
    spread_north [lrange $header_pins 0 [expr {$split - 1}]] $header_x0 [expr {$middle - 1}]
    spread_north [lrange $header_pins $split end] [expr {$middle + 1}] $header_x1
} else {
    spread_north $header_pins $header_x0 $header_x1
}
spread_north {core_clk core_rst_n} [expr {$middle - 0.5}] [expr {$middle + 0.5}]

set test_pins {test_mode scan_en}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_north $test_pins [expr {$die_x1 - $test_span}] [expr {$die_x1 - 0.5}]

# West edge from south to north: egress, credit updates, configuration.
set egress [concat [bits tx_data 511 0] tx_valid tx_ready tx_sop tx_eop [bits tx_dwords 4 0]]
set credit [concat fc_valid [bits fc_class 1 0] [bits fc_hdr_credits 11 0] [bits fc_data_credits 15 0]]
set config [concat cfg_pkt_valid cfg_pkt_ready cfg_pkt_last [bits cfg_pkt_data 31 0] cfg_clk cfg_rst_n]
set west_height [expr {$die_y1 - $die_y0 - 2}]
set egress_top [expr {$die_y0 + 1 + $west_height * 0.82}]
set credit_top [expr {$egress_top + $west_height * 0.07}]
spread_west $egress [expr {$die_y0 + 1}] $egress_top
spread_west $credit $egress_top $credit_top
spread_west $config $credit_top [expr {$die_y1 - 1}]

puts "floorplan: macro row from [format %.2f $row_x0] to [format %.2f $core_x1] um, [llength $pair_spans] pairs"
