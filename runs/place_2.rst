.. ============================================================================
.. place_2.rst : placement of the bench-passing RTL
.. ============================================================================

===================================
Run Record: Placement at fc0e06d
===================================

1 Run
=====

The RTL of commit fc0e06d, the first to pass all twelve bench runs, went from
a clean clone through ``make test`` (synthesis, floorplan, scan, global
placement, the flow checks, the floorplan check and the early sign-off) and
then ``make flow-place`` (detailed placement with timing repair and the
placement reports), on 8 threads.

2 Results
=========

The figures below are from the flow's reports of that run.

==================================  ===========================================
Figure                              Result
==================================  ===========================================
Synthesized cells                   104,364, 29,896 um2 with the macros
Core                                482.22 um by 120.15 um (aspect 4.013)
Utilization at the floorplan        52.19% (52.2% effective)
Scan                                16 chains of 1,146 or 1,147 on core_clk,
                                    one of 553 on cfg_clk
Placed cells                        104,986
Setup at SS, func, 5% OCV           WNS -14.0 ps, TNS -155.4 ps
Hold at FF                          WNS +0.3 ps
Vt mix                              LVT 29.7%, RVT 59.6%, SLVT 10.6%
Trial global route                  52 overflows (42 on M4, 8 on M6)
IR estimate (typical, default       VDD 3.31%, VSS 2.81% (limit 2.5%)
activity, assumed bumps)
``make test`` from a clean clone    passed, 27 minutes
==================================  ===========================================

The worst setup paths at placement, as the report gives them:

.. code-block:: text

   -14.04 Startpoint: u_ingress.enq_func[0]  Endpoint: u_drr.list_q[169]
   -12.89 Startpoint: u_ingress.enq_func[0]  Endpoint: u_drr.list_q[300]
    -9.24 Startpoint: u_ingress.enq_func[0]  Endpoint: u_drr.list_q[173]

3 Diagnosis
===========

Against the first trial placement (WNS -685 ps), the storage paths were cut
from 29 to 22 gate levels and the scheduler's enqueue and pop decisions were
restructured, so every remaining miss is on the enqueue path into the DRR
engines' active lists. The next commit (0a92d2a) cuts the scheduler's depth
further but was not placed in this session.

The IR estimate is above the limit on both rails. It uses the tool's default
activity at 132 mW, of which the macros take 50 mW, not the workload's
activity, so it is an estimate on abstract macro models. The trial global
route has 52 overflows, 42 of them on M4 at the register-file and link
channels.

4 Left Open
===========

The clock tree, routing, the workload's power and the sign-off ``ir`` check
were not run. The overflow and the IR margin must be cleared before detailed
routing.
