.. ============================================================================
.. mend_3.rst : layout run mend3 of the slot-bank mend
.. ============================================================================

==================================================
Run Record: Layout of the Slot-Bank Mend (mend3)
==================================================

1 Run
=====

Run mend3 is ``make signoff FLOW_THREADS=10 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` in a clean clone of 55d93d6, on ten of the
machine's 15 cores. Its RTL, constraints and flow are those of the head of
``main`` at this record. The RTL differs from 5e14e47 in the slot-bank mend
only (runs record Faults Mended after Release 1.0, section 5).

2 Synthesis and Floorplan
=========================

The mend adds a flop per queue to ingress, 768 in all, with their write
decode and a 768-to-1 read of the beat's queue, and the free-count skew
flop of the free lists. The table below compares the synthesis with that of
6190dc5 (run full3), whose RTL equals 5e14e47's.

=======================  ==================  ==================
Figure                   mend3 (55d93d6)     full3 (6190dc5)
=======================  ==================  ==================
Cells                    128,815             123,467
Area with macros (um2)   32,333              31,657
Effective utilization    56.1%               54.9%
=======================  ==================  ==================

The mend costs 5,348 cells and 675 um2. At the fixed outline the
utilization is 4.1 points above the 52% of the plan, which stays listed
(``signoff/pending``, ``utilization``).
