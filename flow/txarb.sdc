# ============================================================================
# txarb.sdc : txarb constraints for the flow and both modes
# ============================================================================

# Times in ps, capacitance in fF.
# The sign-off mode func holds test_mode and scan_en, and shift times them at
# 100 MHz. The flow runs without a mode and leaves them free at functional
# periods, so shift paths get hold repair too. In run mend3 scan_en missed
# the shift budget's setup by 210 ps at SS on 132 scan enables; hold of both
# pins was met at every corner.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "txarb.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period  10000
} else {
    set core_period 1250
    set cfg_period  4000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional mode holds the test pins low, so clock gates follow their
# enables and every scan flop takes its D input.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode sets no case value. scan_en high alone opens every clock gate
# and selects every SI input, so both test pins keep their paths and are timed
# for setup and hold against the shift port budget. Whether they meet it is
# not yet known, since no layout has been signed off with these paths timed.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views are typical only, so they get twice the
# derate of the standard cells to cover the slow and fast corners.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late  1.10 -cell_delay $typical_macros

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fanout limit of the flow's repair. Neither the Liberty nor the sign-off
# modes limit fanout, and in run final8 one net of 152 loads (the egress
# output stage's select net after its repair buffer, a BUFx24 at the west
# edge) met the slew limit on the global routes and missed it by 71 ps after
# the detailed route. 64 loads splits it and the other signal nets above
# that count (36 in all in final8's routed block, none in run final9's);
# clock nets are the tree's.
if {$mode eq "flow"} {
    set_max_fanout 64 [current_design]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set dma_inputs [get_ports {dma_valid dma_data[*] dma_sop dma_eop dma_hdr[*] dma_func[*] dma_class[*] dma_last_bytes[*]}]
set dma_outputs [get_ports {dma_ready dma_class_room[*]}]
set tx_inputs [get_ports tx_ready]
set tx_outputs [get_ports {tx_valid tx_data[*] tx_sop tx_eop tx_dwords[*]}]
set fc_inputs [get_ports {fc_valid fc_class[*] fc_hdr_credits[*] fc_data_credits[*]}]
set cfg_inputs [get_ports {cfg_pkt_valid cfg_pkt_data[*] cfg_pkt_last}]
set cfg_outputs [get_ports cfg_pkt_ready]
set test_inputs [get_ports {test_mode scan_en}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set cfg_scan_inputs [get_ports {scan_in[16]}]
set cfg_scan_outputs [get_ports {scan_out[16]}]

# The flow runs without a mode and leaves the test pins free, so that shift
# paths get hold repair. Setup from the test pins is checked in shift at
# 100 MHz, and func holds them constant, so at the functional period it is
# left out here. The scan ports keep their functional budgets, which func
# times too.
if {$mode eq "flow"} {
    set_false_path -setup -from $test_inputs
}
# The test pins carry a delay on each clock and are timed against the flop's
# own clock at the shift period. From the other clock's delay they are
# bounded by that period too, since they change only between shift bursts,
# not by the 1,250 ps crossing bound below.
if {$mode eq "shift"} {
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -through $test_inputs -to [get_clocks core_clk]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through $test_inputs -to [get_clocks cfg_clk]
}

# ----------------------------------------------------------------------------
# Port budgets, core_clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set_input_delay  {*}$core_outside -max 3000 [concat $dma_inputs $tx_inputs $fc_inputs $test_inputs $core_scan_inputs]
    set_output_delay {*}$core_outside -max 3000 [concat $dma_outputs $tx_outputs $core_scan_outputs]
} else {
    set_input_delay  {*}$core_outside -max 500 $dma_inputs
    set_output_delay {*}$core_outside -max 560 $dma_outputs
    set_input_delay  {*}$core_outside -max 625 $tx_inputs
    set_output_delay {*}$core_outside -max 680 $tx_outputs
    set_input_delay  {*}$core_outside -max 625 $fc_inputs
    set_input_delay  {*}$core_outside -max 500 [concat $test_inputs $core_scan_inputs]
    set_output_delay {*}$core_outside -max 560 $core_scan_outputs
}
set_input_delay  {*}$core_outside -min 0 [concat $dma_inputs $tx_inputs $fc_inputs $test_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -min 0 [concat $dma_outputs $tx_outputs $core_scan_outputs]

# ----------------------------------------------------------------------------
# Port budgets, cfg_clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set_input_delay  {*}$cfg_outside -max 3000 [concat $cfg_inputs $cfg_scan_inputs]
    set_input_delay  {*}$cfg_outside -max 3000 -add_delay $test_inputs
    set_output_delay {*}$cfg_outside -max 3000 [concat $cfg_outputs $cfg_scan_outputs]
} else {
    set_input_delay  {*}$cfg_outside -max 1600 $cfg_inputs
    set_output_delay {*}$cfg_outside -max 1600 $cfg_outputs
    set_input_delay  {*}$cfg_outside -max 500 $cfg_scan_inputs
    set_input_delay  {*}$cfg_outside -max 500 -add_delay $test_inputs
    set_output_delay {*}$cfg_outside -max 560 $cfg_scan_outputs
}
set_input_delay  {*}$cfg_outside -min 0 [concat $cfg_inputs $cfg_scan_inputs]
set_input_delay  {*}$cfg_outside -min 0 -add_delay $test_inputs
set_output_delay {*}$cfg_outside -min 0 [concat $cfg_outputs $cfg_scan_outputs]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and cfg_rst_n are asynchronous pins that reach only the two-flop
# reset synchronizers of both domains. Their delay is bounded to one core_clk
# period so that a release is seen within one cycle of the faster clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The synchronizers resolve a release that lands near an edge, so the resets
# have no hold or removal relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# The configuration FIFO (Gray-coded pointers and words read after their
# pointer has passed a two-flop synchronizer) and the out-of-reset flags are
# the only paths between the clocks. Each is bounded to one core_clk period
# so that a pointer reaches its synchronizer well within a cycle of the faster
# clock and the Gray code moves one bit at a time at the far side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The clocks have no phase relation, so the crossings have no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
