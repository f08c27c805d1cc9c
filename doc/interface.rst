.. ============================================================================
.. interface.rst : txarb ports, formats and rules
.. ============================================================================

========================================
txarb Transmit Arbiter: Interface
========================================

1 Design
========

``txarb`` is the transmit arbiter of one x8 PCIe endpoint. DMA engines deliver
TLPs to it one 64-byte cell per beat. It stores each TLP in a shared pool of 512
TLP slots and 512 cells, queues it by function (4 PFs, 252 VFs) and class
(posted, non-posted, completion), schedules the queues by deficit round robin,
holds each TLP until the controller has advertised credits for it and PCIe
ordering allows it, and sends it to the controller's transaction layer as a
512-bit stream with the 16-byte header packed ahead of the payload. Software
sets quanta, PF weights and credit modes through a 32-bit packet stream on its
own clock.

Every rule that a testbench needs is given in this document. Where two
requests can meet on one queue, slot, word or counter, the outcome is stated,
or the order is stated to be free.

2 Ports
=======

All signals are active high unless the name ends in ``_n``. The ports are
listed below by interface.

=====================  =====  ======  =========  ==============================================
Port                   Dir    Width   Clock      Description
=====================  =====  ======  =========  ==============================================
core_clk               in     1                  core clock, 800 MHz
core_rst_n             in     1       async      core reset, asserted low
cfg_clk                in     1                  configuration clock, 250 MHz
cfg_rst_n              in     1       async      configuration reset, asserted low
dma_valid              in     1       core_clk   ingress beat valid
dma_ready              out    1       core_clk   ingress beat accepted when high with dma_valid
dma_data               in     512     core_clk   payload cell, byte k at bits 8k+7 to 8k
dma_sop                in     1       core_clk   first beat of a TLP
dma_eop                in     1       core_clk   last beat of a TLP
dma_hdr                in     128     core_clk   TLP header, read on the first beat
dma_func               in     8       core_clk   function, read on the first beat
dma_class              in     2       core_clk   class, read on the first beat
dma_last_bytes         in     7       core_clk   payload bytes in the last beat, read on it
dma_class_room         out    3       core_clk   room for a TLP of the class, by class code
tx_valid               out    1       core_clk   egress beat valid
tx_ready               in     1       core_clk   egress beat taken when high with tx_valid
tx_data                out    512     core_clk   egress beat, byte k at bits 8k+7 to 8k
tx_sop                 out    1       core_clk   first beat of a TLP
tx_eop                 out    1       core_clk   last beat of a TLP
tx_dwords              out    5       core_clk   valid dwords in the beat, 1 to 16
fc_valid               in     1       core_clk   credit update valid
fc_class               in     2       core_clk   class of the update
fc_hdr_credits         in     12      core_clk   cumulative header credit limit
fc_data_credits        in     16      core_clk   cumulative data credit limit
cfg_pkt_valid          in     1       cfg_clk    configuration word valid
cfg_pkt_ready          out    1       cfg_clk    configuration word accepted when high with valid
cfg_pkt_data           in     32      cfg_clk    configuration word
cfg_pkt_last           in     1       cfg_clk    last word of a packet
test_mode              in     1       static     test mode, 0 in functional operation
scan_en                in     1       core_clk   scan shift enable, 0 in functional operation
scan_in                in     17      see 10     scan chain inputs
scan_out               out    17      see 10     scan chain outputs
=====================  =====  ======  =========  ==============================================

The class code is 0 for posted (P), 1 for non-posted (NP) and 2 for
completion (CPL). Code 3 is not used. ``dma_class_room`` bit *c* belongs to
class code *c*.

Function numbers 0 to 3 are the PFs. Function *f* belongs to PF ``f mod 4``, so
each PF has its own function and 63 VFs in its scheduling group.

3 Clocks and Resets
===================

3.1 Clocks
----------

``core_clk`` and ``cfg_clk`` are asynchronous to each other. Every signal is
sampled on the rising edge of its clock. In this document a cycle is one
period of ``core_clk`` unless another clock is named, and a signal that is
high "in cycle *t*" is sampled high at the rising edge that ends cycle *t*.

``cfg_clk`` runs while either reset is asserted. At other times it may stop,
and the settings in force are kept.

3.2 Resets
----------

Each reset is asserted asynchronously and released synchronously to its own
clock inside the block. Each is also carried into the other clock domain, so
either reset clears both halves of the configuration path. The table below
states what each reset clears.

==================================  ============================  =====================
State                               core_rst_n alone              cfg_rst_n alone
==================================  ============================  =====================
Queued TLPs, pool, free lists       emptied                       kept
Consumed credits, credit limits     cleared, limits unknown       kept
Quanta, PF weights, credit modes    back to defaults              kept
Configuration words in flight       discarded                     discarded
Packet in progress on cfg_pkt       rest discarded                source restarts
TLP in progress on dma              lost, next starts at dma_sop  unaffected
Traffic on dma and tx               stopped                       unaffected
==================================  ============================  =====================

Each raw reset clears a two-flop synchronizer in each clock domain without a
clock edge. Each synchronizer output then passes through one register of its
clock (on ``core_clk`` the core reset through one register for each unit), so
every register of a path is reset at the same edges and leaves reset at the
same edge. The table below gives, for each path, the edge at which its
registers are first reset, counted from the assertion, and the edge of their
first update, counted from the release. Edge 1 is the first rising edge of the
named clock after the assertion or the release. An assertion within the setup
window or a release within the recovery window of an edge can take one edge
more.

==========  ========  ===================================  =============  ====================
Reset       Clock     Registers                            Reset at edge  First update at edge
==========  ========  ===================================  =============  ====================
core_rst_n  core_clk  every ``core_clk`` register          2              4
core_rst_n  cfg_clk   configuration write half             2              4
cfg_rst_n   cfg_clk   configuration write half             2              4
cfg_rst_n   core_clk  configuration read half and decoder  2              4
==========  ========  ===================================  =============  ====================

The first update is the first edge at which the registers can load a value
other than their reset value.

Each reset must be held low for at least three ``core_clk`` periods and at
least two ``cfg_clk`` periods, which is 8 ns in functional mode and 30 ns with
both clocks at 100 MHz in scan shift. A reset of that length puts the
registers of every path in reset before those of any path leave it, with two
``core_clk`` periods to spare in functional mode. Both resets may be asserted
together, in any order and with any overlap.

While ``core_rst_n`` is low, ``dma_ready``, ``tx_valid`` and every bit of
``dma_class_room`` are low. They fall with ``core_rst_n``, without a clock
edge. The units keep running until the second ``core_clk`` edge after the
assertion, but no transfer takes place on ``dma`` or ``tx`` in that time,
since both handshakes are already low, and whatever the units do then is
cleared at that edge. After ``core_rst_n`` is released the block clears its
cell free list and writes default quanta, one pass over each memory, and
``dma_ready`` rises no later than 300 cycles after the release. ``tx_valid``
stays low until a TLP is available. No TLP of a class is sent after a core
reset until the first credit update of that class has been received.

``core_rst_n`` must be asserted only together with the transmit-side reset of
the controller, because the credit limits are cumulative counts that restart
at that reset. A TLP that is on the egress stream when the core reset is
asserted is cut without ``tx_eop``; the controller is in reset with the block
and discards it.

``cfg_pkt_ready`` falls with ``cfg_rst_n``, without a clock edge. After
``core_rst_n`` is asserted it falls at a ``cfg_clk`` edge instead, since the
source is not reset with the core. It can still be high at ``cfg_clk`` edge
1, and at edge 2 for an assertion within the setup window of edge 1, and it
is low at every later edge. A word transferred at such an edge is accepted as
before the reset. ``cfg_pkt_ready`` then stays low until the release of both
resets has been seen in both domains, and rises no later than 120 ``cfg_clk``
cycles after the later release.

After a core reset alone, the words of the configuration packet that is in
progress on ``cfg_pkt`` once ``cfg_pkt_ready`` has fallen are accepted and
discarded up to and including its word with ``cfg_pkt_last``. The source
continues the packet. After a configuration reset alone, the source is reset
with the block and starts with a new packet. In both cases a configuration
word that had been accepted before the reset is applied at most once, to the
target it names, or not at all; no word is applied to another target.

Outside resets, and once the initialization pass after the core reset has
ended, a configuration word waits in the block only for the words accepted
before it. A quantum data word waits at most 500 ``core_clk`` cycles for the
scheduler's state memory once it reaches the decoder, whatever the traffic,
and no other word waits there. An accepted word is therefore applied within
9,000 ``core_clk`` cycles of its acceptance, since at most 17 words are ahead
of it.

4 DMA Ingress
=============

4.1 Handshake
-------------

A beat is transferred in every cycle in which ``dma_valid`` and ``dma_ready``
are both high. ``dma_ready`` does not depend on ``dma_valid`` or on any other
input in the same cycle. While ``dma_valid`` is high and ``dma_ready`` is low,
the source holds the beat unchanged.

4.2 TLP format
--------------

A TLP is one or more beats, the first with ``dma_sop`` and the last with
``dma_eop`` (one beat may carry both). The first beat carries the header, the
function and the class. Every beat but the last carries 64 payload bytes. The
last beat carries ``dma_last_bytes`` payload bytes (a multiple of 4). A TLP
with no payload is one beat with ``dma_sop``, ``dma_eop`` and
``dma_last_bytes`` of 0. A single-beat TLP with payload has ``dma_last_bytes``
from 4 to 64. On a later last beat it is from 4 to 64 as well.

The payload is at most 4096 bytes (64 cells) for P and CPL TLPs and at most 64
bytes (one cell) for NP TLPs. The header is carried as 128 opaque bits, except
bit 13 (the Attr[1] bit of the first dword), which is the relaxed-ordering bit
(RO). The block uses no other header field.

4.3 Arrival order
-----------------

Each TLP is given an arrival number when its last beat is accepted. Arrival
order is the order of the last beats.

4.4 Class room
--------------

The pool reserves room so that posted TLPs can always pass non-posted ones and
completions, and completions can always pass non-posted ones, as PCIe requires.
A TLP is admitted only if, after it takes its slot and its largest allowed
number of cells, the free pool still holds:

=====  ===================  ===================
Class  Slots left at least  Cells left at least
=====  ===================  ===================
P      0                    0
CPL    1                    64
NP     2                    128
=====  ===================  ===================

A TLP holds its slot and cells from the acceptance of its first beat until its
last beat is taken on the egress stream. ``dma_class_room`` shows the return
from the second cycle after that beat.

``dma_class_room[c]`` is high when a TLP of class *c* started in this cycle
would be admitted, counting the TLP in progress at its largest allowed size.
The DMA engines must start (present ``dma_sop``) a TLP of class *c* only in a
cycle in which ``dma_class_room[c]`` is high. Such a TLP is accepted in full
without ``dma_ready`` going low for want of pool space. A TLP that is started
without room is taken into the ingress stage and held there, with
``dma_ready`` low, until the pool admits it. No beat is ever dropped.

Each bank of the pool's memories has a single port, which the scheduler's
loads and the egress reads take before ingress, except that a header write
held for one cycle takes its bank ahead of the scheduler in the next cycle.
``dma_ready`` can therefore
fall while a TLP started with room enters, for the causes in the table below
and for no other. The last column gives the longest run of cycles in which
each cause holds ``dma_ready`` low.

===========  ==================================================  ==================================================
Cause        Condition                                           Longest time low
===========  ==================================================  ==================================================
Slot bank    At the last beat, every free slot lies in the       1 cycle
             bank whose headers the scheduler reads in that
             cycle.
Cell bank    At a beat with payload, every free cell that is     255 cycles
             ready for ingress lies in the bank that egress
             reads in that cycle.
Link buffer  The beat completes a group of three cells, or is    6 cycles
             the last beat, and the link write buffer of the
             group's bank holds three or more words.
===========  ==================================================  ==================================================

5 Egress Stream
===============

A beat is transferred in every cycle in which ``tx_valid`` and ``tx_ready``
are both high. Once ``tx_valid`` is high it stays high, with the beat
unchanged, until the beat is taken. ``tx_ready`` may be low in any cycle.

Each TLP leaves as ``ceil((16 + B) / 64)`` beats, where B is its payload length
in bytes. The first beat has ``tx_sop``, with the header in bytes 0 to 15 and
payload bytes 0 to 47 in bytes 16 to 63. Payload byte *k* of the TLP is in
stream byte ``16 + k``, counted from byte 0 of the first beat. The last beat has
``tx_eop``. ``tx_dwords`` is 16 on every beat but the last, and on the last is
the number of its dwords that hold header or payload (``(16 + B) / 4 mod 16``,
or 16 where that is 0). Bytes past the last valid dword are undefined.

6 Credits
=========

6.1 Updates
-----------

A credit update is transferred in every cycle in which ``fc_valid`` is high.
It carries the cumulative header and data credit limits of one class, as the
controller advertises them. Each TLP needs one header credit and
``ceil(B / 16)`` data credits.
An update before the fourth ``core_clk`` edge after the release of
``core_rst_n`` is lost. The controller sends its first update of each class
from that edge on.

6.2 Credit gate
---------------

For each class the block counts the header and data credits it has consumed
since the core reset, modulo 2^12 and 2^16. A TLP of class *c* may be sent only
if, for header and data credits alike,

    ``(limit - (consumed + needed)) mod 2^N <= 2^(N-1)``

with N = 12 for header and 16 for data credits. The counters wrap. A credit
type set to infinite mode (section 8) is not checked and not counted. A class
sends nothing after a core reset until its first update has arrived, in either
mode.

An update and the sending of a TLP of the same class may fall in one cycle.
The TLP is then checked against the limit before the update, its credits are
consumed, and the new limit applies from the next decision on. No update and
no consumption is lost.

7 Scheduling and Ordering
=========================

7.1 Queues
----------

Each TLP is queued by its function and class, 768 queues in all. A queue is
first in, first out: TLPs of one function and one class leave in arrival order.

7.2 Deficit round robin over functions
--------------------------------------

Each PF schedules its own group of 64 functions by deficit round robin. A
function with at least one queued TLP is on its PF's active list. When its turn
comes, its deficit grows by its quantum (saturating at 2047 beats) and its TLPs
are taken while the cost of each, counted in egress beats, is at most the
deficit, which the cost then reduces. Its turn ends only when its queues are
empty, which clears the deficit and takes it off the list, or when none of its
queue heads can be taken, which puts it at the end of the list with its
deficit kept. Functions whose turns end in this way rejoin the end of the list
in the order in which their turns ended. A head cannot be taken when its cost
exceeds the deficit, when ordering holds it (section 7.4), or when its class
window is full and the oldest TLP there lacks credits. A full window whose
oldest TLP has credits will drain, so the turn waits for it. A TLP is queued
from the second cycle after its last beat is accepted, or later by the cycles
in which the ingress stage holds that beat for a cause of section 4.4. A TLP
that is queued during a turn of its function, even after every earlier TLP of
the function has been taken, does not let that turn end on empty queues. A
turn thus takes exactly what its deficit allows: while a function stays
backlogged with TLPs of one beat each, every turn takes exactly its quantum.

A function that is alone on its PF's list may be given the quanta of several
turns at once, since no other function of the PF is waiting. A function also
counts as alone when every other function of its PF can take nothing, because
each of their non-empty queues is of a class whose window is full behind an
oldest TLP without credits. This changes only when its TLPs leave, never the
shares among functions that wait together.

The three classes of one function are served within its turn in an order that
is free, subject to section 7.4.

7.3 Weighted round robin over PFs
---------------------------------

Each PF holds its taken TLPs in a window per class, at most ``WINDOW_DEPTH``
TLPs each, oldest first. Every cycle, the oldest TLP of each of the twelve
windows is a candidate if its class has credits for it. One candidate is sent
per cycle. The PFs are served in turn with a share of egress beats
proportional to their weights, over rounds in which a PF may take up to
16 times its weight in beats, plus the remainder of one TLP. Within a PF the
eligible classes are served in turn. A PF with no eligible candidate is passed
over and loses nothing.

The weight shares hold only among PFs that stay backlogged with eligible
candidates. Over any interval in which a set of PFs stays backlogged, the
beats that each of them takes differ from its share of the beats taken by
the set, in proportion to the weights, by at most one round of its own (16
times its weight in beats) plus one TLP, so the beats of backlogged PFs drift
apart by at most one round. The exact choice in any one cycle is free.

7.4 PCIe ordering
-----------------

Ordering holds per function. Between TLPs of one function:

=================  ================================================
Later TLP          Rule against an earlier posted TLP
=================  ================================================
P                  never passes it (queue order)
NP                 never passes it
CPL, RO = 0        never passes it
CPL, RO = 1        may pass it
=================  ================================================

Any TLP may pass an earlier NP TLP or completion of another class, and TLPs of
different functions are not ordered. A head that may not yet pass waits in
its queue, and its function's turn may end (section 7.2) while it waits.

An NP head, or a CPL head without RO, is held back only by posted TLPs of its
function that arrived before it. Once the last of them has been sent, it is
taken no later than in the second turn of its function that begins after
that, provided that its class window has room and that its cost fits the
deficit left after the function's first posted TLP of that turn. Later
posted TLPs of the function do not hold it, however many keep arriving. A
function that is alone on its PF's list (section 7.2) begins a turn each
time it has used up its deficit.

8 Configuration
===============

8.1 Packets
-----------

A word is transferred on ``cfg_clk`` in every cycle in which ``cfg_pkt_valid``
and ``cfg_pkt_ready`` are both high. A packet is a header word followed by its
data words, the last with ``cfg_pkt_last``. The header's bits 31 to 24 hold
the opcode. The packets are listed below.

======  ==============  ========================================  =============================================
Opcode  Packet          Header bits                               Data words
======  ==============  ========================================  =============================================
0x01    quantum         23:16 first function, 8:0 count n         n words, bits 9:0 the quantum in beats of
                        (1 to 256)                                function (first + i) mod 256
0x02    PF weights      none                                      1 word, bits 8p+7 to 8p the weight of PF p
0x03    credit modes    5:0 infinite mode, by bit: P header,      none
                        P data, NP header, NP data, CPL header,
                        CPL data
======  ==============  ========================================  =============================================

A quantum or weight of 0 is stored as 1. A packet with another opcode is
discarded through its last word. Data words beyond those the header names are
discarded. A packet that ends early applies the words it carried. Packets are
applied in the order received, each data word once.

8.2 Defaults and effect
-----------------------

After a core reset every quantum is 8 beats, every PF weight is 1 and every
credit type is in normal (finite) mode. A new quantum applies from the
function's next turn. A new weight applies from the next round (section 7.3),
and the round in progress is finished on the weights with which it started. A
credit mode change applies to decisions made no later than 50 ``core_clk``
cycles after the packet's last word is accepted and the words accepted before
it have been applied. Configuration words are applied only after the core's
initialization pass, and wait in the block until then.

9 Performance
=============

The block makes one scheduling decision and sends one beat per cycle while it
has work, credits allow and ``tx_ready`` is high, at every ``WINDOW_DEPTH``
from 1 to 3. The rate holds while the quantum of every backlogged function is
at least the cost of its head TLP, also while the DMA engines keep the pool
nearly full with TLPs that enter as fast as they leave. With a smaller quantum a function needs
several turns for one TLP, and the egress may idle between them. The
testbench measures the figures in the table below.

==========================  ====================================================  =====
Figure                      Measured as                                           Limit
==========================  ====================================================  =====
tx_beats_per_kcycle         egress beats per 1,000 cycles, backlogged, mixed      >= 990
picks_per_kcycle            TLPs sent per 1,000 cycles, header-only, backlogged   >= 990
credit_latency_cycles       cycles from the update that releases a TLP to its     <= 8
                            first beat, largest seen
empty_latency_cycles        cycles from the last beat of a TLP entering empty     <= 12
                            queues to its first beat, largest seen
==========================  ====================================================  =====

A latency of *L* cycles means that the first event is in cycle *t* and
``tx_valid`` with ``tx_sop`` of the TLP is high in cycle *t* + *L*, with the
block otherwise idle, the class window empty, credits present (for the empty
latency) and ``tx_ready`` high.

10 Test Mode
============

With ``test_mode`` high every clock gate is open. With ``scan_en`` high as well,
the flip-flops form 17 scan chains, chain *i* from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 15 are clocked by ``core_clk`` and chain 16 by
``cfg_clk``. The chains are stitched after placement, so in the RTL
``scan_in`` is unused and ``scan_out`` is held low.
