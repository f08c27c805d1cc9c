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
Metadata               fakeram7_256x34   2      see section 1.1                               ingress
Cell link              fakeram7_256x32   2      see section 1.2                               free lists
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

1.2 Cell-link word
------------------

The cells of a TLP are numbered from 0. The link word of cell *3j* holds the
next three cells of its TLP, so the egress walk reads one word for every three
cells. The link word of a free cell on a free chain holds the next cell of the
chain. Its fields are listed below.

=======  ==============  ===============================================================
Bits     Field           Content
=======  ==============  ===============================================================
8:0      next 1          cell *3j* + 1, or the next cell of the free chain
17:9     next 2          cell *3j* + 2
26:18    next 3          cell *3j* + 3
31:27    unused          written as 0
=======  ==============  ===============================================================

Fields past the last cell of the TLP are undefined and never read.

2 Ingress
=========

2.1 Pipeline
------------

Ingress has two stages. The input stage captures each accepted beat into the
beat register. The write stage takes the beat in the beat register and, in one
cycle, writes its cell, a link word when one is due and, at the last beat, the
header and metadata of the TLP. A beat that cannot be written stays in the
beat register, and a beat accepted in that cycle goes into the skid register
behind it. ``dma_ready`` is a flop that is high in cycle *t* + 1 only when the
skid register will be empty, so it never depends on an input in the same
cycle.

The cycles of a beat accepted in cycle *t* are listed below.

=========  ==============================================================================
Cycle      Action
=========  ==============================================================================
t          ``dma_valid`` and ``dma_ready`` high. A first beat reserves room for its TLP
           and a last beat returns the room that its TLP did not use (section 2.3).
           The beat is captured into the beat register, or into the skid register when
           the beat register is held.
t+1        Write stage. The cell bank is chosen, a cell is taken from that bank's cell
           cache, and the four payload lanes are written. When the beat completes a
           group of three cells after cell *3j*, or is the last beat, the link word of
           cell *3j* is pushed into the link write buffer. At the last beat a slot is
           taken, and the header and metadata are written to its bank or to the
           bank's pending word (section 2.2).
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
does not read in this cycle (its read stage is a register, section 4.2) and
that has a cached cell. When egress reads neither bank, the bank not taken by
the previous cell is used. The banks of a TLP therefore alternate unless egress
forces them, and a later egress read of the TLP alternates too, which leaves
the other bank to ingress in every other cycle. Each slot bank has a pending
word (header, metadata and slot, 171 flops) that holds one header write while
the scheduler loads the bank. The bank's port serves, in this order, the
scheduler's load, the pending word and a new header. A bank qualifies for a
last beat when it has a free slot, unless the scheduler loads it in this
cycle (``load_valid`` and ``load_slot[0]`` are scheduler flops) while its
pending word is full. When both qualify, the bank that the TLP's queue did
not take for its previous TLP is used. A flop per queue (``queue_bank``, 768
in all) holds the bank of its last slot, and after a reset the first TLP of
queue (f, c) takes bank 0 when f and c together hold an odd number of ones,
and bank 1 otherwise. The choice does not depend on the bank loaded in the
cycle, so the slots of every queue alternate between the banks, and a queue
that is streamed later loads each bank in every other cycle and leaves its
port free for the pending word in the next. While the counts of the two
banks' free slots differ by more than 32 (``slot_skewed``), the bank with
more free slots is used instead (``slot_prefer``). Both flops are formed from
counts of each bank's free slots that lag the takes and returns by up to
three cycles.

A header written into the pending word is written to its bank in the next
cycle in which the scheduler does not load that bank. A scheduler load of the
slot that the pending word holds yields its read (``load_yield``), the word
is written instead, and the scheduler makes the load again in the next cycle
(scheduler design, section 5.1). The pending word takes no new header in that
cycle, so the load made again does not yield.

A last beat that is held because the one bank with a free slot is loaded
while its pending word is full claims that bank for the next cycle
(``slot_claim``, a flop per bank). A scheduler load of the bank in L in that
cycle then yields its read, the pending word is written, and the new header
takes the pending word. A last beat therefore waits at most one cycle for its
slot bank. The scheduler does not load a full class buffer while egress
stops the picks (scheduler design, section 5.1), so TLPs that enter under
backpressure find both banks free.

The beat waits in the beat register while any of the following holds:

- its TLP has not been admitted (section 2.3);
- no bank that egress leaves free has a cached cell;
- a link word is due and the link write buffer of its bank held more than two
  words at the start of the cycle;
- at the last beat, no bank qualifies for the slot.

The first applies only to a TLP started without room. The longest time that
each of the other three holds ``dma_ready`` low is given in the interface
specification, section 4.4. The link write buffer drains a word in every
cycle without a walk read of its bank, and the walk never reads in two
cycles in a row (section 4.1).

2.3 Class room
--------------

Two counters in the free lists hold the slots and cells that are free and not
reserved. A TLP is counted from the acceptance of its first beat until its
last beat is taken on ``tx_``, and the room bits show its return in the second
cycle after that. In a quiet block the counts therefore equal the free pool of
the interface specification. ``dma_class_room`` is a flop, high when a TLP of
class *c* started in the next cycle would leave the counts below.

=====  ===================  ===================  ====================
Class  Largest cell count   Slots left at least  Cells left at least
=====  ===================  ===================  ====================
P      64                   0                    0
CPL    64                   1                    64
NP     1                    2                    128
=====  ===================  ===================  ====================

The counts change at the acceptance of a beat, so that the room bits of the
next cycle already hold the change, as listed below.

==============================  ==========================================================
Beat accepted with room         Taken from or returned to the counts
==============================  ==========================================================
first and last beat             one slot, and one cell unless the TLP has no payload
first beat of a longer TLP      one slot and the largest cell count of its class
last beat of a longer TLP       returns the largest cell count less the TLP's beats
==============================  ==========================================================

A first beat accepted while the room bit of its class is low is not admitted.
``dma_ready`` falls in the next cycle, and the beat waits in the beat register
until the room bit of its class rises, when the TLP reserves as in the table
and proceeds. Egress returns one slot and the cells of a TLP in the cycle
after its last beat is taken. All room bits and ``dma_ready`` are low from
reset until the free lists and the scheduler have completed their
initialization passes.

The free lists form the next room bits for each change that a beat can make,
from their own flops, and the accepted beat only selects one of them. The input
path from ``dma_valid`` is therefore a few gates long.

3 Free Lists
============

3.1 TLP slots
-------------

Each slot bank has a 256-bit free map in flops and a registered next free slot.
The map holds the free slots other than the next slot, so the slot that
follows is found every cycle by a priority encoder over flops, and taking the
next slot only selects it into the register. A slot moved into the register
leaves the map one cycle later and is masked out of the encoder until then. A
slot returned by egress is registered for one cycle and then set in the map,
so a bank with no free slot gets it as its next slot three cycles after egress
returns it.

3.2 Cells
---------

Each cell bank keeps free cells in two places: a cell cache in flops, which
holds up to 64 cells (one TLP of the largest size) behind a registered head
cell, and a free chain in the bank's cell-link memory, which is a stack with a
head register and a length counter. Ingress takes the head cell of a cache.
A cell read by egress returns to its bank in the same cycle. It goes into the
cache, or onto the chain through the link write buffer (a spill: the link word
of the cell is written with the old chain head). The levels below keep each
cache between about 32 and 48 cells, so a burst of takes or returns on one bank
is absorbed by the cache while the chain catches up in free port cycles.

========================  ================================================================
Cache level               Action
========================  ================================================================
below 32                  a refill: in a cycle in which the link port is free and no cell
                          returns to the bank, the chain head enters the cache, and its
                          link word becomes the new chain head in the next cycle
32 to 47                  returned cells enter the cache
48 to 63                  a returned cell spills when the bank's buffer holds at most one
                          word, and enters the cache otherwise
64                        every returned cell spills
========================  ================================================================

At most one refill per bank is in flight. A refill and a spill never meet in
one bank, because their levels are 16 cells apart.

After initialization the cell-link port of each bank serves, in priority
order:

1. the egress link walk (section 4.1);
2. the link write buffer, which drains one word;
3. a refill read of the chain head.

3.3 Link write buffer
---------------------

Link words are written through a four-word buffer per bank, in order, because
the walk may hold the port for several cycles. The buffer takes the ingress
link write and a spill in one cycle. A read of the link memory (walk or
refill) compares its address with the buffer in the cycle of the read, and the
youngest matching word replaces the macro output in the next cycle. The
comparison is registered, so the bypass adds one 2:1 multiplexer after the
macro.

Two rules bound the buffer at four words. Ingress writes a link word only when
its bank's buffer held at most two words at the start of the cycle. Egress does
not start a beat that reads a cell of a bank whose buffer holds two or more
words while its cache holds 63 or more cells, because the return of that cell
in the next cycle could find a full cache. Both rules use flops of the current
cycle.

3.4 Initialization
------------------

After a core reset the free lists make one pass of 256 cycles over both banks
at once. Cycle *i* writes the link word of cell *i* with cell *i* + 1, and
pushes cell *i* into the cache for *i* below 64. The chain then starts at cell
64 with 192 cells. ``dma_ready`` and the room outputs stay low until this pass
and the scheduler's pass (``sched_init_done``) are both complete.

4 Egress
========

4.1 Descriptor queue and link walk
----------------------------------

Egress takes one pick per cycle into a four-entry descriptor queue (header,
first cell, cell count, last-beat dwords, and flags for no payload, more than
one cell and an extra beat). A TLP is open from its pick until E0 issues its
last beat, and its entry is read until that beat leaves E2. ``egress_ready``
is a flop that is high when at most two TLPs will be open after the current
cycle. A pick arrives only in the cycle after ``egress_ready`` is high (the
scheduler registers the pick), so E0 always has an open TLP while picks come
at one per cycle. The entries in use in a cycle are the open TLPs two cycles
earlier plus the picks of the last two cycles, and the pick rule keeps that
sum at four or below. The slot of a pick is returned to the free lists at
once.

A link walk runs ahead of the payload reads and fills an eight-entry cell
queue in TLP order. Each cell carries a flag that marks the last cell of its
TLP. The oldest pick that the walk has not taken is held in flops, and when
none is held the walk takes a pick straight from the scheduler's flops in the
pick cycle. Taking a TLP pushes its first cell and, when the TLP has more than
one cell, reads the link word of that cell in the same cycle. A link word
pushes up to three cells in the cycle it arrives. The third cell, when more
follow, is registered and its link word read in the next cycle. A read is
issued only when the cell queue has room for three cells without any pop, and
a TLP with several cells is taken only with room for its first cell and one
link word. The walk spends two cycles on each link word and one on a TLP
without one, which is never more cycles than the TLP has cells, so it stays
ahead of E0.

4.2 Beat pipeline
-----------------

The beats of a TLP pass three stages:

=========  ==============================================================================
Stage      Action
=========  ==============================================================================
E0         The beat is chosen from the descriptor at the queue head and, when it reads
           a cell, the head of the cell queue. A beat reads a cell until the cell
           flagged last has been read.
E1         The payload read is presented to the four lanes of the cell's bank from flops.
           The cell is returned to the free lists.
E2         The lane outputs run west unregistered. A bank select registered at the west
           end picks the bank, and the beat is packed into the output register or the
           skid buffer.
=========  ==============================================================================

The last beat of a TLP is the beat that reads its last cell, or the beat after
it when the TLP has an extra beat, or its only beat when it has no payload. E0
holds two flags for this (first beat and cells done), so no beat count is
compared in the issue path.

A TLP of *d* payload dwords reads ``(d + 15) >> 4`` cells and sends
``(d + 19) >> 4`` beats. The header fills bytes 0 to 15 of the first beat, so
beat *k* holds bits 383:0 of cell *k* in its bytes 16 to 63 and bits 511:384 of
cell *k* - 1 in its bytes 0 to 15. A 128-bit carry register holds those upper
bits from one beat to the next, and no shifter is needed. A beat after the last
cell carries the carry register alone. A TLP without payload is one beat.

4.3 Output register
-------------------

``tx_*`` are driven straight from the output register. The register loads when
it is empty or its beat is taken, from the three-entry skid buffer when that
holds a beat and from E2 otherwise, and a beat from E2 that finds the register
busy goes into the skid buffer. E0 starts a beat only when the output register,
the skid buffer, E1 and E2 together hold at most three beats, which is a test
of flops alone. Beats therefore flow back to back while ``tx_ready`` is high,
no beat in flight is lost when it falls, and ``tx_ready`` reaches only the
output stage (the hold multiplexer of the output register, ``tx_valid`` and
the skid buffer pointers). No clock gate enable depends on it. The output
register's gate is open while a beat is shown or waiting and during reset, and
each skid entry takes every beat in E2 at the write pointer, which is always
free then, while only a push moves the pointer. E0 also waits
when the cell queue is empty or the hold rule of the cell's bank applies
(section 3.3).

5 Access per Cycle
==================

Each macro has one port. The table below states which request uses the port of
each bank in a cycle and what the other requests do then.

==============  ==========================================  ==========================================
Macro group     Port use, in priority order                 Other requests in that cycle
==============  ==========================================  ==========================================
Payload, bank   1. egress read (E1 flops)                   ingress writes the other bank, or waits
*b*             2. ingress cell write
Header and      1. scheduler load (``load_valid``), unless  a new header takes the pending word if
metadata, *b*   the bank is claimed (``slot_claim``) or     it is empty, or the other bank, or waits
                the pending word holds the loaded slot      and claims the bank for the next cycle;
                2. pending word write                       a scheduler load that yields is made
                3. ingress write at the last beat           again
Cell link, *b*  1. write of the initialization pass         the buffer keeps its words, and a refill
                2. link walk read                           waits
                3. buffer drain write
                4. refill read
==============  ==========================================  ==========================================

The walk reads one link word for every three cells and ingress writes one, so
each cell-link port is busy in well under half of the cycles at full rate, and
drains and refills find free cycles.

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
synchronizers. ``cfg_pkt_ready`` comes from a flop that is high when the FIFO
has room and the crossing is out of reset.

Each raw reset has a synchronizer in both domains, and each synchronizer output
that this path takes passes through one register of its clock before it fans
out, so the registers of each half are reset at one edge. The ``cfg_clk`` half
is held in reset by either reset, and so are the read half and the packet
decoder on ``core_clk``. After both halves leave reset, a flag from the
``cfg_clk`` half crosses to ``core_clk``, and the ``core_clk`` half returns it.
``cfg_pkt_ready`` stays low until the returned flag arrives, so neither half
can see a pointer of the other from before its reset.

A packet flag on ``cfg_clk`` is set by an accepted word without
``cfg_pkt_last`` and cleared by one with it. Only ``cfg_rst_n`` resets it. The
registered core reset of the ``cfg_clk`` half both gates ``cfg_pkt_ready`` and
marks the packet for dropping, so the flag counts the same words as the
source. When the flag is set as that reset is seen, the rest of its packet is
accepted and dropped up to and including its last word.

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
header. The weights and credit modes are reset only by the core reset. The
decoder reads no word while the read half is in reset, so a word left in the
FIFO from before a configuration reset never reaches them.
