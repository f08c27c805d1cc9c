.. ============================================================================
.. design_review.rst : review findings on the txarb plan
.. ============================================================================

===================================
txarb Transmit Arbiter: Plan Review
===================================

1 Scope
=======

The plan was reviewed twice before design work, and its changes during
implementation once more, by reviewers who had only the requirements and the
plan. Each finding below came with a concrete failing
case. Every finding was accepted, and the plan and the specification carry the
fix. The last column names the testbench run, model or layout run that covers
it. The bench runs are the ``+test=`` names of the self-checking testbench,
and ``workload`` is also run at ``WINDOW_DEPTH`` 1 and 3. Sign-off takes at
most twelve runs, so some are chained in one simulation (for example
``+test=sched+fronts+reuse``).

2 First Review
==============

The findings of the first review are listed below.

====  ========  =====================================================  ============================================  ==============================
ID    Severity  Failing case                                           Fix                                           Covered by
====  ========  =====================================================  ============================================  ==============================
R1    fatal     A configuration reset alone with the FIFO at write     Each raw reset is also synchronized into the  bench ``reset_cfg``, ``reset_core``
                pointer 6 and read pointer 5 makes the core see 11     other domain. Either reset clears both FIFO
                words and apply ten stale packets. A core reset alone  halves and the decoder. ``cfg_pkt_ready``
                replays five applied ones.                             stays low until the out-of-reset flag has
                                                                       crossed each way.
R2    fatal     An engine serves the last function of its active       A write into a state word that an engine      bench ``sched``, ``fronts``,
                list, holding a null link. An enqueue appends a new    holds also updates the held copy.             pipeline model
                function by writing the link in memory, and the
                engine then follows its stale null link.
R3    fatal     A slot's next pointer from its earlier use leads a     A 512-bit has-next vector in flops, cleared   bench ``sched``, ``reuse``,
                dequeue into a foreign slot. An enqueue that meets     when the slot is enqueued again. The enqueue  pipeline model
                the dequeue of the last TLP is lost.                   is applied first when the two meet.
R4    serious   One function streaming header-only reads refills its   Per-engine read-ahead stage, prefetch of the  bench ``workload``
                window three cycles after each pick, giving 333        next function's state, and a pick that can    (``picks_per_kcycle``), depth
                picks per 1,000 cycles at depth 1.                     take an entry in the cycle it arrives.        runs 1 to 3
R5    serious   One number for a header and a cell runs out at 450     TLP slots and cells numbered apart. Class     bench ``pool``
                waiting reads plus one 4 KB write, and a pool full     room keeps space for one maximum posted and
                of reads blocks posted writes.                         one maximum completion TLP.
R6    serious   Cell-link writes in a bank fixed a beat earlier meet   Write buffer with read bypass on the link     bench ``streams``
                egress reads on one port every cycle, halving one      memories, a skid register in ingress, and
                side's rate.                                           arbitration of the free-chain reads.
R7    serious   Long 4 KB posted writes free cells of one bank while   A cell cache per bank that holds one          bench ``streams``
                ingress writes the other, so a small cache runs dry.   maximum TLP; the free chain only when idle.
R8    serious   A core reset alone with the link up clears the         The core reset is asserted only with the      bench ``reset_core``,
                consumed counts, and the next cumulative limit lets    controller's transmit-side reset, and no TLP  integration notes
                1,040 headers go to a receiver with 20 free buffers.   of a class goes before its first update.
R9    serious   A read waits behind a posted write of its function     Ordering is decided when an engine loads a    bench ``ordering``,
                that waits behind 62 other functions, and every read   window. A function whose head must wait is    ``stale_p_last``, message
                of the PF waits about 4,030 beats.                     passed over with its deficit kept.            model
R10   serious   The stock straps give 3.1 to 3.6% drop over the        Feed points on every M7 strap under each      IR run at placement,
                payload lanes, and wider straps take the only          assumed bump. Strap plan set from an IR run   sign-off ``ir`` and routing
                westward layer over the macros.                        and the congestion map.
R11   serious   A register on the far lanes' payload read data makes   No register on the read data. The bank and    bench ``latency``, placed
                the credit latency nine cycles.                        lane select is registered at the west end.    timing of the read path
R12   minor     About 6,000 to 10,600 hold buffers for macro inputs    Instances are counted on the synthesized      runs table
                and about 3,000 for scan fall outside the instance     netlist and on the routed block, and the
                and area budgets.                                      channels are sized for the buffers.
====  ========  =====================================================  ============================================  ==============================

3 Second Review
===============

The cases of the second review are listed below.

====  ========  =====================================================  ============================================  ==============================
ID    Severity  Failing case                                           Fix                                           Covered by
====  ========  =====================================================  ============================================  ==============================
S1    serious   A non-posted class at its cap stops the one ingress    Registered per-class room outputs             bench ``pool``, ``ordering``
                link, so completions and posted writes behind a        (``dma_class_room``). The DMA engines start
                blocked read cannot enter.                             only TLPs whose class has room.
S2    serious   A credit-blocked read in the engine's single           One read-ahead entry per PF and class. The    bench ``sched``, pipeline
                read-ahead stage holds the engine, so the PF's other   engine skips a class without room and moves   model
                classes and functions stall.                           on when no class can load.
S3    serious   After a core reset in mid-packet the rest of a         A mid-packet flag on ``cfg_clk`` that only    bench ``reset_core``
                configuration packet is decoded as a new packet.       the configuration reset clears. The rest of
                                                                       the packet is discarded.
S4    serious   Quanta have no value after reset, so a function with   The initialization pass writes a quantum of   bench ``config``
                a zero quantum never sends.                            8 into every function's word. A core reset
                                                                       restores every default.
S5    serious   Activating a function writes its heads and the old     The list-tail word of each PF is held in      bench ``workload``
                list tail's link into one memory, halving the          flops until the next append. An emptied       (``picks_per_kcycle``),
                decision rate.                                         function is not written back.                 pipeline model
====  ========  =====================================================  ============================================  ==============================

4 Third Review
==============

The implementation changed the plan in its clock distribution, the egress
output stage, the floorplan, the scan order and the aging of arrival numbers.
These changes were reviewed against the requirements and the plan, and the
cases found are listed below.

====  ========  =====================================================  ============================================  ==============================
ID    Severity  Failing case                                           Fix                                           Covered by
====  ========  =====================================================  ============================================  ==============================
T1    major     The output register's gate is shut during reset and    The gate is also open in reset, and the       four-state simulation
                while idle, so ``tx_sop``, ``tx_eop`` and              beat length in E1 is reset (commit            (``make check-xprop``)
                ``tx_dwords`` stay unknown after reset.                c7a43df).
T2    fatal     A posted TLP that waits while 4,096 TLPs arrive        Aged marks for every waiting posted number:   bench ``aged_posted``
                wraps out of the 13-bit compare, so a later read of    two per TLP slot, one per P-buffer entry,
                its function passes it.                                and the context's fail and head numbers are
                                                                       dropped once aged (commit e10351b).
T3    minor     A macro clock pin (25 fF) joined to a leaf buffer      Fixed in the flow. Each macro clock pin has   ``make check-clocks``, run
                doubles that leaf's load and puts its flops and the    its own BUFx8 at the pin, fed beside the      full5: -6.5 to +62.8 ps at
                macro about 30 ps behind the tree.                     nearest register leaf (run final1); its       SS before the fix; not yet
                                                                       latency on a routed block is not measured.    run after it
T4    minor     The storage document, a flow setting's comment and     Reworded.                                     not applicable
                an open item still described the old design.
T5    minor     Several figures in the plan rested on runs without a   Run records and table rows added.             ``runs/``
                record.
====  ========  =====================================================  ============================================  ==============================

The reviewed cases that found no fault were the skid buffer and hold
multiplexer cycle by cycle, the ``tx_ready`` and ``tx_*`` budgets and the
payload read across the strip at SS, the fence area against its members, the
floorplan geometry and pin steps, the scan reorder against the chain rules,
and ``aged()`` over all 8,192 numbers.
