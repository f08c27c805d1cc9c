# ============================================================================
# gate_padding.tcl : placement padding of the clock gates and their root buffers
# ============================================================================

# The tree builder moves each clock gate, and the root buffer of its gated
# tree beside it, towards the centre of the gate's sinks. The class buffer
# entries share one area, so run final9's tree put all 24 of their gates and
# root buffers into about 9 x 3 um at x 132-141, y 59-62 um, where 149 of
# the router's 153 markers after its last pass lay (the same happened to
# run final8's gates at x 173-176 um). Each gate and its root buffer get
# padding on both sides, which the later placements of the tree stage keep.
# A trial on final9's placement spread the 48 gates and buffers of the class
# buffer entries from 36 um2 to 282 um2 with 80 sites per side, moving none
# more than 9.4 um.
global block gate_padding gate_padding_count
set block [ord::get_db_block]
set gate_padding 80
set padded {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend padded [sta::find_instance [string map {"\\" ""} [$inst getName]]]
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    foreach iterm [$gclk getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_0_* [$load getName]]} {
            lappend padded [sta::find_instance [string map {"\\" ""} [$load getName]]]
        }
    }
}
set_placement_padding -instances $padded -left $gate_padding -right $gate_padding
set gate_padding_count [llength $padded]
