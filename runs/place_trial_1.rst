.. ============================================================================
.. place_trial_1.rst : first placement of the full-size netlist
.. ============================================================================

==================================
Run Record: First Trial Placement
==================================

1 Run
=====

The RTL of all units at full size, ``WINDOW_DEPTH`` 2, went through synthesis,
floorplan, scan swap and stitch, and global and detailed placement with timing
repair on 4 threads. Two of the scheduler's ports were patched by hand so that
this early RTL elaborated. The figures below come from that run.

2 Results
=========

The main figures are listed below.

==================================  =====================================
Figure                              Result
==================================  =====================================
Synthesized cells                   102,447 (18,169 flops, 48 clock gates)
Synthesized area                    29,527 um2 with the 18 macros
Core                                479.25 um by 119.61 um (aspect 4.007)
Utilization at the floorplan        52.11%
Scan                                16 chains of 1,101 on core_clk, one
                                    of 553 on cfg_clk
Placed cells                        110,264
Setup at SS, func, 5% OCV           WNS -685 ps, TNS -2,291 ns
Hold at FF before repair            WNS -2.1 ps
Vt mix                              LVT 34.1%, RVT 58.6%, SLVT 7.3%
Trial global route                  1 overflow
IR estimate (typical)               VDD 1.88%, VSS 2.21%
==================================  =====================================

3 Diagnosis
===========

The worst setup path runs from ``u_ingress.enq_func[0]`` to a context
register of the DRR engines, ``u_drr.ctx_q[928]``, through about 38 cells with
an arrival of 1,819 ps. It is logic depth in the RTL, not placement: the
enqueue decision, the activation and the context update share one cycle. The
scheduler units measured 34 gate levels on their worst paths, against about 20
to 25 for this clock.

The instance count is twice the plan's 50,000. The scheduler alone has about
56,000 cells at depth 2, mostly the class buffers (6,200 flops at depth 2),
the five contexts per engine, the 768 non-empty and multiple bits and the
512-bit has-next vector. ``WINDOW_DEPTH`` 1 saves about 2,000 flops and would
not bring the block near 50,000, so the depth stays at 2.

4 Decisions
===========

* ABC keeps its speed script. ``ABC_AREA`` 1 left -376 ps before repair at the
  floorplan, against -263 ps, at the same area.
* ``REMOVE_ABC_BUFFERS`` 1 skips the floorplan's setup repair, which took 11
  minutes. WNS after placement was -607 ps without that repair and -632 ps
  with it, so it is not needed while the RTL is this far from closure.
* The RTL is restructured for depth before any flow tuning (pending row
  ``txarb:place_wns``).
