# ============================================================================
# pdn.tcl : txarb power grid on M1 to M7
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5, M6 and M7. M7 carries the bump
# connections and is the block's pin layer. Widths and pitches are per rail.
#
# M7 carries almost no signals (3% of its tracks at placement), so it takes
# the strapping: 0.544 um, the widest width its LEF allows, at the closest
# pitch its spacing allows. M6 is the only westward layer over the macros and
# keeps 0.288 um straps every 2.7 um (21% of its tracks). With 0.544 um M6
# straps the trial global route overflowed on 187 M6 edges; with these the
# IR estimate at placement is 1.9% on VDD and 2.2% on VSS.
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 2.7
set m7_width 0.544
set m7_pitch 1.28

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3 \
    -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.513 \
    -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 0.7 \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart, under the 45 nm that the deck's V6
# spacing rule wants, so the M6 to M7 arrays are set to a 78 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macros block M1 to M4 and bring VDD and VSS out as M4 stripes. A regfile
# is only 8.4 um wide, so the core's M5 pitch would leave it one or two
# straps a rail. Each macro gets its own denser M5 straps instead, tied down
# to its M4 stripes and up to the core's M6.
set macro_m5_width 0.12
set macro_m5_pitch 1.35

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 0.3 \
    -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
