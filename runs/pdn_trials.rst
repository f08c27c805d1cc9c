.. ============================================================================
.. pdn_trials.rst : strap plan from IR and congestion at placement
.. ============================================================================

==============================
Run Record: Power Grid Straps
==============================

1 Purpose
=========

The plan estimated that 2.5% static drop needs about 0.544 um straps every
2.7 um on M6 and M7, while M6 is the only westward layer over the macro row.
The strap plan was therefore set from IR estimates and trial global routes on
one placed database (the first trial netlist, 110,264 cells, core 479.25 um by
119.61 um).

2 Runs
======

Each row is the same placement with only the straps changed. IR is the
``analyze_power_grid`` estimate at the typical corner with default activity,
fed at the assumed bumps (16 um pads on a 50 um pitch per rail, VDD and VSS
offset by half a pitch).

================  ================  ===============  ==========================
M6 straps (um)    M7 straps (um)    IR VDD / VSS     Trial global route
================  ================  ===============  ==========================
0.288 every 5.4   0.544 every 2.7   3.27% / 4.34%    no overflow
0.544 every 2.7   0.544 every 1.6   2.23% / 2.13%    438 overflows, 187 on M6
0.288 every 2.7   0.544 every 1.28  2.21% / 2.24%    1 overflow (M4, regfile
                                                     channel)
================  ================  ===============  ==========================

3 Decision
==========

M7 carries almost no signals (3% of its tracks at placement), so it takes the
strapping at the widest width its LEF allows and the closest pitch its spacing
allows. M6 keeps 0.288 um straps every 2.7 um, which leave it 79% of its
tracks. The register files get M5 straps every 1.35 um. The chosen grid gave
1.88% on VDD and 2.21% on VSS on the later placement of section 4 of the
placement record.

4 Not Checked
=============

The activity is the tool's default, not the workload's, and the IR figures are
estimates at placement. The margin to 2.5% on VSS is small, and the sign-off
``ir`` check with the workload's activity has not been run.
