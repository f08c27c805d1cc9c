.. ============================================================================
.. storage.rst : ingress, free lists, egress and configuration pipelines
.. ============================================================================

========================================
txarb Storage Path: Design
========================================

1 Design
========

The storage path of ``txarb`` writes each TLP from the DMA link into the pool,
hands its slot to the queue manager, and later reads it back out to the
controller. It contains four units on ``core_clk``: ingress
(``txarb_ingress``), free lists (``txarb_free_list``), egress
(``txarb_egress``) and configuration (``txarb_cfg``, which also has a
``cfg_clk`` half). The 14 single-port macros of the pool belong to these units,
so every read and write port of the pool is arbitrated in one place.

A TLP is stored in one TLP slot (header and metadata) and in one cell per
payload beat. Slots and cells are numbered apart and are split into two banks
each. The bank of a slot is ``slot[0]`` and its word is ``slot[8:1]``. The bank
of a cell is ``cell[8]`` and its word is ``cell[7:0]``. A TLP with no payload
takes no cell. The cells of a TLP are chained through the cell-link memories,
so they need not be contiguous and may lie in both banks.

The table below lists the macros of the storage path.

=====================  ================  =====  ============================================  ===========
Memory                 Macro             Count  Word                                          Unit
=====================  ================  =====  ============================================  ===========
Payload                fakeram_256x128   8      128 bits of a cell, lane ``l`` = bits         egress
                                                ``128l+127`` to ``128l``, 4 lanes per bank
Header                 fakeram_256x128   2      TLP header                                    ingress
Metadata               fakeram7_256x34   2      see table in section 1.1                      ingress
Cell link              fakeram7_256x32   2      next cell of a TLP, or next free cell         free lists
=====================  ================  =====  ============================================  ===========

Every word of a single-port macro is written whole. A macro presented with an
address in cycle *t* captures it at the edge that ends cycle *t*, and its read
data is valid during cycle *t* + 1. No macro is read and written in one cycle.

1.1 Metadata word
-----------------

The metadata word of a slot is written once, at the last beat of its TLP, with
the fields below.

=======  ==============  ===============================================================
Bits     Field           Content
=======  ==============  ===============================================================
8:0      first_cell      first cell of the payload, undefined when dwords is 0
19:9     dwords          payload length in dwords, 0 to 1024
32:20    arrival         arrival number, counted modulo 8192 at each last beat
33       ro              header bit 13 (relaxed ordering)
=======  ==============  ===============================================================

2 Ingress
=========

2.1 Pipeline
------------

Ingress has two stages. The input stage captures each accepted beat into the
beat register. The write stage takes the beat in the beat register and, in one
cycle, writes its cell, the link word of the previous cell and, at the last
beat, the header and metadata of the TLP. A beat that cannot be written stays
in the beat register, and a beat accepted in that cycle goes into the skid
register behind it. ``dma_ready`` is a flop that is high in cycle *t* + 1 only
when the skid register will be empty, so it never depends on an input in the
same cycle.

The cycles of a beat accepted in cycle *t* are listed below.

=========  ==============================================================================
Cycle      Action
=========  ==============================================================================
t          ``dma_valid`` and ``dma_ready`` high. A first beat reserves room for its class
           (section 2.3). The beat is captured into the beat register, or into the skid
           register when the beat register is held.
t+1        Write stage. The cell bank is chosen, a cell is taken from that bank's cell
           cache, the four payload lanes are written, and the link word of the previous
           cell of the TLP is pushed into the link write buffer. At the last beat a slot
           is taken, and the header and metadata are written to its bank.
t+2        ``enq_valid`` with ``enq_func``, ``enq_class`` and ``enq_slot``, after a last
           beat written in t+1.
=========  ==============================================================================

The header, function and class are read from the first beat and held until the
last beat. The payload length is counted as ``16 * (cells before the last
beat) + dma_last_bytes / 4``. A beat with ``dma_sop``, ``dma_eop`` and
``dma_last_bytes`` of 0 writes no cell.

2.2 Bank choice
---------------

The write stage chooses banks from flops of the other units, so no choice waits
for a decision made in the same cycle. The cell bank is the bank that egress
does not read in this cycle (its read stage is a register, section 4.1) and
that has a cached cell. When egress reads neither bank, the bank not taken by
the previous cell is used. The banks of a TLP therefore alternate unless egress
forces them, and a later egress read of the TLP alternates too, which leaves
the other bank to ingress in every other cycle. The slot bank is the bank that
the scheduler does not load in this cycle (``load_valid`` and ``load_slot[0]``
are scheduler flops) and that has a free slot, and otherwise the bank with
more free slots.

The beat waits in the beat register while any of the following holds:

- its TLP has not been admitted (section 2.3);
- no bank that egress leaves free has a cached cell;
- the link write buffer of the previous cell's bank held more than two words at
  the start of the cycle;
- at the last beat, no bank that the scheduler does not load has a free slot.

2.3 Class room
--------------

Two counters in the free lists hold the slots and cells that are free and not
reserved. A first beat accepted while ``dma_class_room`` of its class is high
reserves one slot and the largest cell count of its class (64 for P and CPL, 1
for NP) at once, so the room outputs of the next cycle already count it. The
last beat returns the reserved cells that the TLP did not use, one cycle after
its write, which can only delay a room bit. Egress returns a slot when it takes
a pick and a cell when it reads it.

``dma_class_room[c]`` is a flop, high when a TLP of class *c* started now would
leave the counts below.

=====  ===================  ===================  ====================
Class  Largest cell count   Slots left at least  Cells left at least
=====  ===================  ===================  ====================
P      64                   0                    0
CPL    64                   1                    64
NP     1                    2                    128
=====  ===================  ===================  ====================

A first beat accepted while its room bit is low is not admitted. ``dma_ready``
falls in the next cycle, and the beat waits in the beat register until the
room bit of its class rises, when it reserves and proceeds. All room bits and
``dma_ready`` are low from reset until the free lists and the scheduler have
completed their initialization passes.

3 Free Lists
============

3.1 TLP slots
-------------

Each slot bank has a 256-bit free map in flops and a registered next free slot.
A second free slot is found every cycle by a priority encoder over the map with
the next slot masked out, so taking the next slot only selects the second one
into the register. A slot returned by egress is registered for one cycle and
then set in the map, and it becomes the next slot directly when the bank had
none.

3.2 Cells
---------

Each cell bank keeps free cells in two places: a cell cache in flops, which
holds up to 64 cells (one TLP of the largest size) behind a registered head
cell, and a free chain in the bank's cell-link memory, which is a stack with a
head register and a length counter. Ingress takes the head cell of a cache.
A cell read by egress returns to its bank's cache, or, when the cache is full,
is pushed onto the chain (a spill: the link word of the cell is written with
the old chain head). A cache holding fewer than 32 cells takes the chain head
in a cycle in which the bank's link memory has no other access and egress
returns no cell to that bank (a refill: the head enters the cache, and its
link word is read and becomes the new chain head in the next cycle). At most
one refill per bank is in flight.

The refill level of 32 keeps each cache half full. A cache kept full by
refills would spill at every returned cell and hold the link port, and one kept
nearly empty would stall ingress, so the cache absorbs 32 cells of imbalance
either way without the chain.

The cell-link port of each bank serves, in priority order:

1. the egress link walk (section 4.1);
2. the link write buffer, which drains one word;
3. a refill read of the chain head.

3.3 Link write buffer
---------------------

Link words are written through a four-word buffer per bank, in order, because
the walk may hold the port for many cycles. The buffer takes the ingress link
write and a spill in one cycle. A read of the link memory (walk or refill)
compares its address with the buffer in the cycle of the read, and the youngest
matching word replaces the macro output in the next cycle. The comparison is
registered, so the bypass adds one 2:1 multiplexer after the macro.

Two flags bound the buffer at four words. Ingress writes a link word only when
its bank's buffer held at most two words at the start of the cycle. Egress does
not start a beat that reads a cell of a bank whose buffer held two or more
words while its cache held 63 or more cells, because the read of that cell may
spill.

A spill in the cycle after a refill read takes the refill's read data as the
old chain head, so the chain stays whole.

3.4 Initialization
------------------

After a core reset the free lists make one pass of 256 cycles over both banks
at once. Cycle *i* writes the link word of cell *i* with cell *i* + 1, and
pushes cell *i* into the cache for *i* below 64. The chain then starts at cell
64 with 192 cells. ``dma_ready`` and the room outputs stay low until this pass
and the scheduler's pass (``sched_init_done``) are both complete.

4 Egress
========

4.1 Pipeline
------------

Egress takes one pick per cycle into a five-entry descriptor queue (header,
first cell, cell count, last beat index and last-beat dwords). An entry is
released when the last beat of its TLP leaves E2. ``egress_ready`` is a flop
that is high when the queue will hold at most three entries after the current
cycle. A pick may then arrive in the same cycle or in the next one (the
scheduler registers a pick that it takes while ``egress_ready`` is high), and
both fit. Header-only picks at one per cycle keep three entries in use, so
``egress_ready`` stays high. The slot of a pick is returned to the free lists
at once.

A link walk runs ahead of the payload reads. It pushes the first cell of each
TLP into a four-entry cell queue and reads its link word in the same cycle. In
the next cycle the macro output (after the buffer bypass) is the next cell,
which is pushed and, if more cells follow, drives the next link read directly.
The walk thus emits one cell per cycle. A read is issued only when the cell
queue has room for its result without any pop, because the result must be
pushed in the next cycle. When the walk is idle and has walked every queued
descriptor, it takes a pick straight from the scheduler's flops in the pick
cycle. E0 starts a TLP only after the walk has taken its descriptor.

The beats of a TLP then pass three stages:

=========  ==============================================================================
Stage      Action
=========  ==============================================================================
E0         The beat is chosen from the descriptor at the queue head and, when it reads
           a cell, the head of the cell queue. Beat *k* of a TLP reads cell *k* when *k*
           is below the cell count.
E1         The payload read is presented to the four lanes of the cell's bank from flops.
           The cell is returned to the free lists.
E2         The lane outputs run west unregistered. A bank select registered at the west
           end picks the bank, and the beat is packed and pushed into the output queue.
=========  ==============================================================================

A TLP of *d* payload dwords reads ``(d + 15) >> 4`` cells and sends
``(d + 19) >> 4`` beats. The header fills bytes 0 to 15 of the first beat, so
beat *k* holds bits 383:0 of cell *k* in its bytes 16 to 63 and bits 511:384 of
cell *k* - 1 in its bytes 0 to 15. A 128-bit carry register holds those upper
bits from one beat to the next, and no shifter is needed. A beat after the last
cell carries the carry register alone. A TLP without payload is one beat.

4.2 Output queue
----------------

``tx_*`` are driven from the head of a three-entry output queue. E0 starts a
beat only when the queue, less the beat that ``tx_ready`` takes in this cycle,
plus the beats in E1 and E2 and the new beat, fits in three entries. Beats
therefore flow back to back while ``tx_ready`` is high, and no beat in flight is
lost when it falls. E0 also waits when the cell queue is empty or the spill flag
of the cell's bank is set (section 3.3).

5 Access per Cycle
==================

Each macro has one port. The table below states which request uses the port of
each bank in a cycle and what the other requests do then.

==============  ======================================  ==========================================
Macro group     Port use, in priority order             Other requests in that cycle
==============  ======================================  ==========================================
Payload, bank   1. egress read (E1 flops)               ingress writes the other bank, or waits
*b*             2. ingress cell write
Header and      1. scheduler load (``load_valid``)      ingress writes the other bank, or waits
metadata, *b*   2. ingress write at the last beat
Cell link, *b*  1. link walk read                       buffer keeps its words; refill waits
                2. buffer drain write
                3. refill read
                init: link write of the pass
==============  ======================================  ==========================================

6 Latency
=========

The two latency paths through the storage units are listed below, with the
cycle in which each step happens.

==============================  =================  =================================================
Path                            Cycles             Steps
==============================  =================  =================================================
Last beat to ``enq_valid``      2                  accepted in *t*, written in *t* + 1, enqueue in
                                                   *t* + 2
``pick_valid`` to ``tx_valid``  4                  pick and walk in *p*, E0 in *p* + 1, read in
with ``tx_sop``                                    *p* + 2, pack in *p* + 3, output in *p* + 4
==============================  =================  =================================================

With the scheduler's five cycles from ``enq_valid`` to ``pick_valid`` and its
three from ``fc_valid``, the empty latency is 11 cycles and the credit latency
7 cycles.

7 Configuration
===============

7.1 Crossing
------------

Configuration words cross from ``cfg_clk`` to ``core_clk`` through a 16-word
FIFO of 33-bit words (data and ``cfg_pkt_last``). The words are held in
``cfg_clk`` flops, and the 5-bit Gray pointers cross through two-flop
synchronizers. ``cfg_pkt_ready`` is a flop, high when the FIFO has room and the
crossing is out of reset.

Each raw reset has a synchronizer in both domains. The ``cfg_clk`` half is held
in reset by either reset, and so are the read half and the packet decoder on
``core_clk``. After both halves leave reset, a flag from the ``cfg_clk`` half
crosses to ``core_clk``, and the ``core_clk`` half returns it. ``cfg_pkt_ready``
stays low until the returned flag arrives, so neither half can see a pointer of
the other from before its reset.

A packet flag on ``cfg_clk`` is set by an accepted word without
``cfg_pkt_last`` and cleared by one with it. Only ``cfg_rst_n`` resets it. When
a core reset reaches the ``cfg_clk`` half while the flag is set, the rest of
that packet is accepted and dropped up to and including its last word.

7.2 Decoder
-----------

The decoder reads one word per cycle from the FIFO once ``sched_init_done`` is
high, and holds while a quantum word waits for ``cfg_quantum_ready``. Its
outputs are listed below.

=======================  =====  ========================================================
Output                   Width  Content
=======================  =====  ========================================================
cfg_quantum_valid        1      a quantum word is offered (valid/ready)
cfg_quantum_func         8      function of the word, first function plus word index
cfg_quantum              10     quantum in beats, 0 stored as 1
cfg_pf_weight            32     weight of PF *p* at bits 8p+7 to 8p, 0 stored as 1,
                                default 1
cfg_credit_infinite      6      infinite mode by bit: P header, P data, NP header,
                                NP data, CPL header, CPL data, default 0
=======================  =====  ========================================================

A header with an unknown opcode, and data words beyond those its header names,
are dropped through the last word. A credit-mode packet is applied at its
header. The weights and credit modes are reset only by the core reset.
