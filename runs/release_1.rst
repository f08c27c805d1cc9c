.. ============================================================================
.. release_1.rst : release 1.0, make signoff of every stage from a clean
..                 checkout (run final14)
.. ============================================================================

============================================
Run Record: Release 1.0 (runs final14, ci22)
============================================

1 Run
=====

Run final14 is ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit b98060c, with an empty
build folder and an empty home folder, started at 20:27. Every stage ran
from the committed files: no result of an earlier run was copied in. It
exited 0 after 166 minutes.

==========================  ==========  ==========================================
Stage                       Elapsed     Result
==========================  ==========  ==========================================
Synthesis                   5.2 min     107,943 instances, 29,988 um2 (the same as
                                        final9's)
Floorplan                   0.6 min     493.56 x 123.39 um, 52.04%
Global placement            17.8 min
Resize, detailed placement  1.8 min
Clock tree                  7.6 min     setup -70.5 ps, hold +5.0 ps after its
                                        repair; 7,824 hold buffers; 195 clock nets
                                        split (final12: 186)
Global route                19.0 min    0 overflow after 2 extra passes; 45 of 676
                                        registers behind long-fed split leaves
                                        given extra hold margin (mean 10.0 ps,
                                        largest 20.3 ps); 822 hold buffers; setup
                                        -26.4 ps, hold +4.0 ps
Detailed route              56.5 min    104,390 markers after pass 0, 92 after
                                        pass 5, 3 after passes 11 and 12, none
                                        after pass 13 (the flow ends at 14)
Routed ECO, fill            3.2 min     4,050 threshold-voltage swaps applied
Report                      5.1 min
Hand-off views, sign-off,   48 min      ``SIGNOFF PASS``, 28 checks passed; own
own checks, scan, X                     checks, scan shift and four-state
                                        simulation pass
==========================  ==========  ==========================================

The placement is not final9's, on which runs final10 to final13 were built:
the synthesis is the same, but the clock tree split 195 nets where final12's
split 186, and the global route ended at -26.4 ps of setup against -8.0 ps.
The routed ECO, on its own extraction, took setup at SS from -66.0 ps on
1,396 endpoints to +1.0 ps, and hold at FF from -8.9 ps on 52 endpoints to
+2.3 ps; 1,734 of its swaps were for hold, and the SLVT share of logic
cells went from 10.09% to 10.78%.

2 Sign-off
==========

``signoff run signoff/txarb.toml -j 8 --record`` inside ``make signoff``
ended with ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. It renewed
``runs/signoff.csv``.

=============================  ===================================  ===================================
Figure                         final13 (taken up from final12)      final14 (clean checkout)
=============================  ===================================  ===================================
Setup, func and shift          +13.1 ps at SS                       +20.6 ps at SS (``tx_ready`` to
                                                                    ``u_egress.skid_count[1]``); met
                                                                    at TT and FF
Output setup at SS             met                                  +58.5 ps (``tx_valid``)
Hold at SS / TT / FF           +12.1 / +10.7 / +0.09 ps             +10.4 / +10.7 / +1.2 ps
Worst hold path at FF          ``u_pick.pick_header[30]`` to        ``u_egress.carry[58]`` to
                               ``u_egress.g_entry[2].header[30]``   ``u_drr.write_header[53]``, scan
                                                                    input, in both modes
Slew over the limit            none (worst 299.9 ps at FF)          none (worst 289.7 ps at SS, limit
                                                                    320 ps)
Port-register skew, core_clk   42.4 / 29.6 / 23.4 ps                45.2 / 32.5 / 25.9 ps at SS / TT /
                                                                    FF (limit 62.5 ps)
Clock-pin slew at TT           39.7 ps                              52.2 ps (limit 60 ps), at
                                                                    ``u_window.g_buffer[9]``
                                                                    ``.g_entry[0].entry_header[114]``
Router markers, sign-off       none                                 none, no short, no open
LVS / DRC                      pass / pass                          pass / pass (130 of 650 windows)
Static IR drop VSS / VDD       1.85% / 1.54%                        1.85% / 1.32%
Power, workload at TT          115.8 mW                             115.9 mW (82.8 mW macros, 10.0 mW
                                                                    clock, 2.6 mW leakage)
Wire length, sign-off          1,227,663 um                         1,225,756 um
SLVT share of logic cells      10.46%                               10.77%
Instances without fill         122,104                              122,332 (limit 123,423)
Coverage, lines / branches     100% / 99.28%                        100% / 99.28%
Mutants, random / control      28 of 30 / 19 of 20                  28 of 30 / 19 of 20
=============================  ===================================  ===================================

``make signoff`` then passed its own checks (layers, outline, SLVT share,
instances, clocks), the scan shift simulation (17 chains: 16 of 1,089 or
1,090 flops on ``core_clk``, one of 553 on ``cfg_clk``) and the four-state
simulation (``dma_ready`` rose in core cycle 261, ``cfg_pkt_ready`` in
``cfg_clk`` cycle 7).

3 Release Sign-off
==================

The run's ``runs/signoff.csv`` and the open items with the ``layout_flow``
row removed (the signed-off block now comes from a clean checkout) and the
routed ECO row given final14's figures were committed as cadd9d6, and the
clone was brought to it. ``signoff run signoff/txarb.toml --release -j 8
--out build/signoff-release`` on final14's database then ended in
``SIGNOFF PASS`` in 25 minutes: 29 checks passed, ``record`` among them (19
of 19 figures within their bounds of ``runs/signoff.csv``), and frozen,
antenna, rebuilt, levels and faults had nothing to judge. It ran beside
run ci22.

4 Views and Figures
===================

``make handoff`` inside ``make signoff`` wrote the views from final14's
routed database and its read-back check passed. ``make risk-report`` on the
same database gave the known-risk figures of the plan, section 7, and
``flow/report_model_arcs.py`` and the own clock check gave the port and
clock figures of the integration notes, section 5. The layout picture
``runs/layout.png`` is final14's ``6_final.def``, drawn by
``flow/layout_image.py`` with the arguments of ``make flow-picture``.

``make test`` (CI, ``.ci/run`` with an empty home folder) passed on a
clean clone of cadd9d6, which adds final14's ``runs/signoff.csv`` and open
items to b98060c, in 838 s beside the release sign-off (run ci22).

5 Not Done
==========

The margins that are thin on this run are hold at FF (+1.2 ps), the
clock-pin slew at TT (52.2 of 60 ps) and the detailed route, which ended
with no marker one pass before the flow's end; another placement may miss
any of them. The global route's skew-based hold margin and the ECO's 10 ps
target were judged on this block only. The three bench runs that fail on
the frozen RTL and the ``posted_turns`` form stay listed misses, and the
ECO with repair buffers (``make flow-eco``) is not part of ``make signoff``.
