# ============================================================================
# report_risks.tcl : known-risk figures of the final database at SS
# ============================================================================

# Run through the flow's 'make run' with CORNERS=slow, on the final database
# with sign-off's parasitics and the func constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::handoff_mode func
set ::handoff_model 0
source $::env(TXARB_ROOT)/flow/handoff_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RISK_REPORT) w]
set paths_file [file rootname $::env(RISK_REPORT)]_paths.txt
file delete $paths_file
set failures 0

proc line {text} {
    puts "report_risks: $text"
    puts $::report $text
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
# Registers whose names match one of the patterns
proc registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

# Macros whose names match the pattern. The database escapes the brackets
# in its names, and the patterns are matched without the escapes.
proc macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found [sta::find_instance [$inst getName]]
        }
    }
    return $found
}

# Worst setup path from one group to another: slack, cell stages after the
# start point and the buffers and inverters among them. Path pins run from
# the end point back to the clock source, and the data part ends where the
# clock network begins. The whole path goes to the paths file.
proc worst_path {label from to} {
    if {![llength $from] || ![llength $to]} {
        line [format "%-34s no start or end point" $label]
        incr ::failures
        return
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        line [format "%-34s no path" $label]
        incr ::failures
        return
    }
    set end [lindex $ends 0]
    set drivers {}
    foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin]} break
        if {[$pin is_driver]} { lappend drivers $pin }
    }
    set start [lindex $drivers end]
    set stages 0
    set buffers 0
    foreach pin [lrange $drivers 0 end-1] {
        incr stages
        set cell [[[$pin liberty_port] cell] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} { incr buffers }
    }
    line [format "%-34s slack %7.1f ps, %2d stages, %2d of them buffers or inverters, %s to %s" $label \
        [sta::time_sta_ui [$end slack]] $stages $buffers [get_full_name $start] [get_full_name [$end pin]]]

    sta::redirect_file_append_begin $::paths_file
    puts "# $label"
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
}

# ----------------------------------------------------------------------------
# Pick loop
# ----------------------------------------------------------------------------
# The window heads feed the credit check, the pick and the PF selection, and
# the pick pops the heads, debits the credits and moves the round counts in
# the same cycle.
line "Pick loop across the windows, setup at SS"
set loop [registers {u_window.* u_credit.* u_pick.*}]
worst_path "  loop, any register" $loop $loop
worst_path "  into the window entries" $loop [registers {u_window.*}]
worst_path "  into the credit debit" $loop [registers {u_credit.*consumed*}]
worst_path "  into the pick state" $loop [registers {u_pick.round_beats* u_pick.current_pf* u_pick.spent* u_pick.last_class*}]

# ----------------------------------------------------------------------------
# DRR read-modify-write
# ----------------------------------------------------------------------------
# The state word is read from the register file, updated in the engine's
# flops and written back. The SDC derates the macro's typical-only view by 10%
# more than the cells.
line "DRR state read-modify-write, setup at SS with the macro derate"
set state [macros {u_drr.g_memory*.u_state.u_macro}]
worst_path "  read, state macro to registers" $state [all_registers -cells]
worst_path "  write, registers to state macro" [all_registers -cells] $state

# ----------------------------------------------------------------------------
# Payload read
# ----------------------------------------------------------------------------
# Read data of each lane runs west to the egress registers without a register
# on the way.
line "Payload read across the strip, setup at SS with the macro derate"
set egress [registers {u_egress.*}]
for {set lane 0} {$lane < 4} {incr lane} {
    worst_path "  lane $lane to the egress" [macros "u_egress.g_bank*.g_lane\\\[$lane\\\].u_payload*"] $egress
}

# ----------------------------------------------------------------------------
# M6 tracks over the payload row
# ----------------------------------------------------------------------------
# Each lane is cut north to south at its centre, over the height of the
# payload row. A track is taken by the grid where a wire of minimum width on
# it would come closer than the minimum spacing to a VDD or VSS strap, and
# used where a signal wire on M6 crosses the cut on it.
set m6 [[ord::get_db_tech] findLayer M6]
set half_wire [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set tracks [[$block findTrackGrid $m6] getGridY]

set lane_boxes {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_egress\.g_bank\[\d\]\.g_lane\[(\d)\]\.u_payload} $name -> lane]} continue
    set box [$inst getBBox]
    dict lappend lane_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_bottom [tcl::mathfunc::min {*}[lmap box [concat {*}[dict values $lane_boxes]] {lindex $box 1}]]
set row_top [tcl::mathfunc::max {*}[lmap box [concat {*}[dict values $lane_boxes]] {lindex $box 3}]]
set cuts {}
foreach lane [lsort [dict keys $lane_boxes]] {
    set boxes [dict get $lane_boxes $lane]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    dict set cuts $lane [expr {($x0 + $x1) / 2}]
}
set row_tracks {}
foreach y $tracks {
    if {$y >= $row_bottom && $y <= $row_top} { lappend row_tracks $y }
}

# Supply straps on M6 that cross each cut
set taken {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
            dict for {lane x} $cuts {
                if {[$wire xMin] > $x || [$wire xMax] < $x} continue
                foreach y $row_tracks {
                    if {$y + $half_wire > [$wire yMin] && $y - $half_wire < [$wire yMax]} { dict set taken $lane $y 1 }
                }
            }
        }
    }
}

# Signal wires on M6 that cross each cut
set used {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y < $row_bottom || $y > $row_top} continue
            dict for {lane x} $cuts {
                if {[$shape xMin] <= $x && [$shape xMax] >= $x} { dict set used $lane $y 1 }
            }
        }
    }
}

line [format "M6 tracks over the payload row (y %.2f to %.2f um), cut at each lane's centre" \
    [expr {double($row_bottom) / $dbu}] [expr {double($row_top) / $dbu}]]
dict for {lane x} $cuts {
    set grid [expr {[dict exists $taken $lane] ? [dict size [dict get $taken $lane]] : 0}]
    set signals [expr {[dict exists $used $lane] ? [dict size [dict get $used $lane]] : 0}]
    set free [expr {[llength $row_tracks] - $grid - $signals}]
    line [format "  lane %d at x %6.1f um: %d tracks, %d taken by the grid, %d used by signals, %d free" \
        $lane [expr {double($x) / $dbu}] [llength $row_tracks] $grid $signals $free]
}

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The drop comes from a sign-off run that included the ir check, at the
# assumed bumps. Its database must be this one.
package require json
set json_path $::env(RISK_REPORT_JSON)
line "Static IR drop at the assumed bumps, workload power at TT"
if {![file exists $json_path]} {
    line "  no sign-off report at $json_path"
    incr failures
} else {
    set channel [open $json_path]
    set signoff [json::json2dict [read $channel]]
    close $channel
    set database [file normalize $::env(HANDOFF_DATABASE)]
    set digest [lindex [exec sha256sum $database] 0]
    set matched 0
    dict for {input hash} [dict get $signoff inputs] {
        if {[string match *.odb $input] && $hash eq $digest} { set matched 1 }
    }
    if {!$matched} {
        line "  the sign-off report $json_path is of another database than [file tail $database]"
        incr failures
    }
    if {![dict exists $signoff checks ir items]} {
        line "  the sign-off report $json_path has no ir check"
        incr failures
    } else {
        foreach item [dict get $signoff checks ir items] {
            line [format "  %-10s %-6s %s" [dict get $item name] [dict get $item status] [dict get $item text]]
        }
    }
}

close $report
puts "report_risks: $failures figures missing, report in $::env(RISK_REPORT)"
if {$failures} { exit 1 }
