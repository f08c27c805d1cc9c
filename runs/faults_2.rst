.. ============================================================================
.. faults_2.rst : faults mended after release 1.0 and their bench runs
.. ============================================================================

==================================================
Run Record: Faults Mended after Release 1.0
==================================================

1 Scope
=======

Bench runs written from the interface specification showed the faults below
at the ports of the RTL. Each was mended at its cause in the RTL at the head
of ``main``, and each table gives the section that now states the rule and
the bench run that fails on the RTL named above the table and passes on the
mended RTL. The figures of each run before and after its mend are in the
commit message of the mend.

2 Faults of Release 1.0
=======================

The runs below fail on release 1.0 (b98060c).

==========================================================================  =================================  ============================================
Fault                                                                       Rule (document, section)           Bench run
==========================================================================  =================================  ============================================
A function behind a credit-blocked class was never re-appended, and its     Interface, 7.2; Scheduler, 4.2     ``blocked_rejoin``, ``turn_order``
DRR memory took no quantum write
A quantum packet waited without bound while enqueues wrote its DRR memory   Interface, 3.2                     ``quantum_apply``
A read waited behind later posted writes of its function                    Interface, 7.4                     ``read_behind_writes``, ``read_before_posted``
A turn ended with loads in flight that then failed, so turns took more or   Interface, 7.2                     ``turn_backpressure``, ``posted_beside_wide``
less than the quantum
One busy PF made 571 to 800 decisions per 1,000 cycles, and the weight      Interface, 7.3 and 9               ``pick_rate``
shares followed the gaps
A backlogged PF got no beat for up to four rounds after its weight dropped  Interface, 8.2                     ``weight_drop``
``dma_ready`` fell for up to 150 cycles under TLPs started with room        Interface, 4.4                     ``room_ready``
A core reset just before a ``cfg_clk`` edge lost the next configuration     Interface, 3.2                     ``core_reset_word``
packet
A configuration reset split by an edge let a stale FIFO word reach the      Interface, 3.2                     ``cfg_reset_skew`` (``make bench-skew``)
settings
``scan_en`` and ``test_mode`` were timed in no sign-off mode                Integration, 8                     none (constraints)
==========================================================================  =================================  ============================================

3 Faults Left or Brought by the First Mends
===========================================

The runs below fail on 8f38c45, the RTL with the mends of section 2. The
last fault was found by reading the RTL and has no run.

==========================================================================  =================================  ============================================
Fault                                                                       Rule (document, section)           Bench run
==========================================================================  =================================  ============================================
A read of a function alone on its PF still waited behind its later posted   Interface, 7.4; Scheduler, 4.1     ``read_alone_writes``
writes
A turn ended with its deficit kept while its next head was being linked,    Interface, 7.2; Scheduler, 4.1     ``deficit_fill``
so a later turn took two quanta                                             and 5.4
At window depth 1, two functions of one PF in different classes made 941    Interface, 9; Scheduler, 6.2       ``class_pair_rate``
decisions per 1,000 cycles
With posted credits withheld, a PF that had used its pick round got no      Interface, 7.2 and 7.3;            ``spent_grant``, ``posted_withheld``
load from its DRR engine                                                    Scheduler, 5.1
A rewind gave a function a further turn ahead of one that had refilled      Interface, 7.2; Scheduler, 5.5     ``refill_order`` (``make bench-order``)
A PF whose functions are re-appended after each turn made 800 decisions     Interface, 9; Scheduler, 10        ``posted_read_rate``
per 1,000 cycles
A load refused in the cycle its front left would have cleared the turn's    Interface, 7.2; Scheduler, 5.4     none (found by reading the RTL)
deficit
==========================================================================  =================================  ============================================

``posted_withheld`` keeps the held reads and completions of writing
functions to 128 in the block, since held TLPs may fill the pool under the
interface. In that form it fails on 8f38c45 at window depth 1 but passes
there at depth 3, while ``spent_grant`` fails on 8f38c45 at both depths.

4 Faults Brought by the Second Mends
====================================

The runs below fail on 963dc83, the RTL with the mends of sections 2 and 3.

==========================================================================  =================================  ============================================
Fault                                                                       Rule (document, section)           Bench run
==========================================================================  =================================  ============================================
Beside one PF of large weight, each PF of small weight took about one TLP   Interface, 7.3; Scheduler, 5.1     ``light_shares``
in 17 whatever its weight (weights 5, 1, 3 and 162: 708, 696, 452 and       and 6.2
10,144 beats against shares of 350, 70, 210 and 11,368)
With most of the pool in one function's queue, egress sent 588 to 592 TLPs  Interface, 4.4 and 9; Scheduler,   ``deep_queue_rate``
per 1,000 cycles at depth 3, and ``tx_valid`` fell for up to 48 cycles      5.1; Storage, 2.2
==========================================================================  =================================  ============================================

``light_shares`` fails on 963dc83 at window depths 1 and 3, and
``deep_queue_rate`` at depth 3 only: at depth 1 that RTL keeps the full
rate on the run's input. Both pass on the mended RTL at depths 1, 2 and 3
(``make bench`` at depth 1, ``make bench-depth`` at depths 2 and 3).

5 Fault Left by the Third Mends
===============================

The run below fails on 5e14e47, the RTL with the mends of sections 2 to 4.

==========================================================================  =================================  ============================================
Fault                                                                       Rule (document, section)           Bench run
==========================================================================  =================================  ============================================
With two functions of one PF at quanta 1023 and 1 to 4 filled in turn and   Interface, 4.4 and 9; Scheduler,   ``stream_bank_rate``
kept deep, egress sent 796 to 932 TLPs per 1,000 cycles at depths 1 and 2   5.1 and 5.3; Storage, 2.2
and 358 to 876 at depth 3, with ``tx_valid`` low for up to 52 cycles
==========================================================================  =================================  ============================================

Two functions of PF 0 take header-only TLPs in strict turn under egress
backpressure until each holds 220, and are then kept 220 to 228 deep with
``tx_ready`` high. The bank choice by free counts gave each function one
slot bank, and the function of quantum 1023, streamed afterwards, loaded
that bank in every cycle while the TLPs that entered filled the other. Once
every free slot lay in the streamed bank, each entering TLP claimed it, the
claimed load yielded and failed at A2, the loads behind it were dropped and
the walk restarted at the yielded slot, whose next load met the next claim.
The mend in 55d93d6 alternates the slots of each queue between the banks and
makes a yielded load again in the next cycle without a fail.

The run fails on 5e14e47 at depths 1, 2 and 3 in every phase that it
reached (completions and posted writes, quanta 1023 and 1, 2 or 4) and
passes on the mended RTL at all three depths, with 996 to 999 TLPs in every
window of 1,000 cycles, ``tx_valid`` low for at most 4 cycles while TLPs
were queued and ``dma_ready`` never low under TLPs started with room.

6 Fault Left by the Fourth Mend
===============================

The run below fails on 9e522c2 (equal in its RTL to 55d93d6), the RTL with
the mends of sections 2 to 5.

==========================================================================  =================================  ============================================
Fault                                                                       Rule (document, section)           Bench run
==========================================================================  =================================  ============================================
With the reads of one function streamed while completions of two            Interface, 4.4 and 9; Scheduler,   ``bank_run_rate``
functions of another PF entered in turn, and those two then kept deep,      5.1; Storage, 2.2 and 5
egress sent 569 to 785 TLPs per 1,000 cycles at depths 1 and 3
==========================================================================  =================================  ============================================

Under egress backpressure the DMA engines queue 400 to 440 reads of
function X. Once ``tx_ready`` rises, X's reads leave at one per cycle while
completions of functions A and B of another PF (quanta 1023 and 1 to 4)
enter in strict turn, and completion credits then open with A and B kept
222 to 230 deep. While X was loaded in every cycle, an entering TLP took the
slot bank that was not loaded, whatever its queue had taken last, so A's
slots landed in one bank and B's in the other. A, streamed later, loaded one
bank in long runs, and while the other bank was full each entering TLP
claimed the loaded bank and made a load yield. The TLPs that entered took
the slots that the run freed, in the same bank, so the one-bank runs renewed
themselves. The mend in f5d0caa gives each slot bank a pending header word,
so the bank choice follows the queue's alternation and no longer the load
of the cycle, and a header waits in the word until its bank's port is free.

The run fails on 9e522c2 in each of its five variations at depths 1 and 3,
with lowest windows of 596 at depth 1 and 569 at depth 3. On the mended RTL
it passes at both depths, with 996 to 1,000 TLPs in every window and
``dma_ready`` never low under TLPs started with room. The mended RTL passes
``stream_bank_rate`` at depths 1, 2 and 3, and the sign-off bench and the
depth runs at depths 2 and 3 pass with it.

7 Runs Outside the Sign-Off Bench
=================================

``cfg_reset_skew`` forces internal nets of the configuration path to model
the skew between two registers, and ``refill_order`` judges the list order
by the cycle of each DRR decision, read inside the design. The sign-off
bench allows neither, so ``cfg_reset_skew`` runs in its own build under
``make bench-skew``, and ``refill_order`` in the sign-off bench checks only
its backlog and is judged in full in its own build under
``make bench-order``. ``make test`` runs both.
