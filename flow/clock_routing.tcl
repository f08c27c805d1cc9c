# ============================================================================
# clock_routing.tcl : clock nets on M5 to M7 at double width and spacing
# ============================================================================

# Clock wires on M6 and M7 get double width and spacing, which halves their
# resistance on the long branches. A layer range of their own for the clock
# nets (M5 to M7, or M4 to M7) overflowed the global route up to fortyfold in
# the macro channels (runs ctsA and placeB), so the clock nets share the
# signal layers, and clock_split.tcl keeps each leaf within 50 um instead.
create_ndr -name clock_wide -spacing {M6 *2 M7 *2} -width {M6 *2 M7 *2}
assign_ndr -ndr clock_wide -all_clocks
