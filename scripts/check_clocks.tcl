# ============================================================================
# check_clocks.tcl : clock insertion delay and skew of txarb per corner
# ============================================================================

# Usage: through the flow's 'make run', with CORNERS set to one corner (slow,
# typical or fast), so that each corner has its own session and Liberty.
# RESULTS_DIR is the results folder, CHECK_ODB the final database in it. A
# clock without a built tree, or a figure that can't be measured, exits 1.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set odb 6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} { set odb $::env(CHECK_ODB) }
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "check_clocks: CORNERS must name one corner, not '$corner'" }
read_db $results/$odb

set failures 0
proc fail {text} {
    puts "check_clocks: $::corner: $text: FAIL"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The functional mode with propagated clocks. The SPEF is read after the SDC,
# because a load set after it is timed wrongly until the SPEF is read again.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(TXARB_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics "estimated from placement"
foreach spef [list $results/6_final_$corner.spef $results/6_final.spef] {
    if {[file exists $spef]} {
        read_spef $spef
        set parasitics "from [file tail $spef]"
        break
    }
}
if {$parasitics eq "estimated from placement"} { estimate_parasitics -placement }
puts "check_clocks: $corner: $odb, func mode, propagated clocks, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# A port register has its D pin in the combinational fanout of a data input,
# or its clock pin among the startpoints of an output. The clocks and the raw
# resets are no data inputs.
set clock_ports [get_ports {core_clk cfg_clk}]
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set data_inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && $port ni $reset_ports} { lappend data_inputs $port }
}

set register_pins [all_registers -edge_triggered -clock_pins]
set register_instances {}
foreach pin $register_pins { dict set register_instances [get_full_name [get_cells -of_objects $pin]] $pin }

set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_instances $instance]} { dict set port_registers $instance 1 }
}
set feeding_outputs 0
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_instances $instance]} {
        dict set port_registers $instance 1
        incr feeding_outputs
    }
}
puts "check_clocks: $corner: [dict size $port_registers] port registers, $feeding_outputs of them feeding outputs"
puts "check_clocks: $corner: registers are the edge-triggered flops, macro clock pins are not counted"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Before clock tree synthesis the clock port drives registers itself, and the
# latencies would be those of one unbuffered net.
set block [ord::get_db_block]
foreach clock {core_clk cfg_clk} {
    set net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[dict exists $register_instances [[$iterm getInst] getName]]} { incr direct }
    }
    if {$direct} { fail "$clock drives $direct register clock pins from its port without a tree" }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Each register's latency is the arrival of its active clock edge at its
# clock pin, early and late, with the SDC's derates. The skew is the latest
# late arrival less the earliest early one, as report_clock_latency gives it.
proc latencies {clock pins} {
    set fall_time [[get_clocks $clock] time fall]
    set falling {}
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] { dict set falling $pin 1 }
    set early {}
    set late {}
    foreach pin $pins {
        if {[dict exists $falling $pin]} {
            lappend early [expr {[get_property $pin arrival_min_fall] - $fall_time}]
            lappend late [expr {[get_property $pin arrival_max_fall] - $fall_time}]
        } else {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
    }
    return [list $early $late]
}

foreach clock {core_clk cfg_clk} {
    set all_pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set port_pins {}
    foreach pin $all_pins {
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} { lappend port_pins $pin }
    }
    foreach {group pins} [list "port registers" $port_pins "all registers" $all_pins] {
        if {![llength $pins]} {
            fail "$clock reaches no $group"
            continue
        }
        lassign [latencies $clock $pins] early late
        set earliest [tcl::mathfunc::min {*}$early]
        set latest [tcl::mathfunc::max {*}$late]
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
        puts [format "check_clocks: %s: %s %s (%d): insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $corner $clock $group [llength $pins] $earliest $latest $mean [expr {$latest - $earliest}]]
        dict set mean_arrival $clock $group $mean
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro clock pin hangs on a register leaf, so its latency is reported
# against the registers' mean arrival, with the fanout of the net that feeds
# it. The plan sets no limit here either.
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set clock_terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend clock_terms $iterm }
    }
    if {![llength $clock_terms]} {
        fail "macro $name has no clock pin"
        continue
    }
    foreach iterm $clock_terms {
        set pin_name [[$iterm getMTerm] getName]
        set clock_pin [sta::find_pin "$name/$pin_name"]
        set early [get_property $clock_pin arrival_min_rise]
        set late [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail "macro $name pin $pin_name has no clock arrival"
            continue
        }
        set net [$iterm getNet]
        set driver "none"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
            }
        }
        set mean [dict get $mean_arrival core_clk "all registers"]
        puts [format "check_clocks: %s: macro %s/%s: latency %.1f to %.1f ps, %+.1f ps from the register mean, net %s of %d pins from %s" \
            $corner $name $pin_name $early $late [expr {($early + $late) / 2.0 - $mean}] [$net getName] [llength [$net getITerms]] $driver]
    }
}
if {$macro_count != 18} { fail "found $macro_count macros, not 18" }

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The implementation plan sets no limit on insertion delay or skew, so the
# figures above are reported and not judged. A clock-path slew limit in the
# SDC would need a measurement of its own at every clock tree pin.
puts "check_clocks: $corner: the implementation plan gives no insertion delay or skew limit, so the figures are not judged"
set sdc_name [file tail $::env(TXARB_SDC)]
set sdc [open $::env(TXARB_SDC)]
set constraints [read $sdc]
close $sdc
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $constraints]} {
    fail "$sdc_name sets set_max_transition -clock_path, and this check does not measure clock-pin slew"
} else {
    puts "check_clocks: $corner: $sdc_name sets no set_max_transition -clock_path, so clock-pin slew needs no own check"
}

if {$failures} {
    puts "check_clocks: $corner: $failures failures"
    exit 1
}
puts "check_clocks: $corner: every clock measured"
