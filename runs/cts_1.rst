.. ============================================================================
.. cts_1.rst : first clock trees, trunk and balanced tree
.. ============================================================================

=========================================
Run Record: First Clock Trees of the Strip
=========================================

1 Runs
======

Two trees were built on placed databases and timed after the tree with the
port delays re-read, both at SS in the flow's own mode with 5% OCV and
placement parasitics.

==============  ===========================================  ==================
Run             Database and tree                            Threads
==============  ===========================================  ==================
cts_trunk       placement of fc0e06d; own trunk of 15        4
                BUFx12f buffers at 104.2 um along the strip
                to 8 taps, one tree per tap and per gate
cts_balanced    placement of 0a92d2a with the wider          6
                channels (run full1); one balanced tree of
                the tree builder, gates inside it
==============  ===========================================  ==================

In both, the 22 macro clock pins were held off ``core_clk`` during the tree
and joined to the nearest leaf of the register tree afterwards.

2 Results
=========

The figures below are from the two runs' logs.

===========================================  ===========  ==============
Figure                                       cts_trunk    cts_balanced
===========================================  ===========  ==============
Register latency, free branch                429 ps       about 470 ps
Register latency behind the output gate      620 ps       balanced
Minimum period before repair                 1478.9 ps    1536.5 ps
Endpoints failing setup before repair        13,329       161
Setup WNS after setup repair                 -130.4 ps    -97.9 ps
Endpoints failing setup after repair         not read     7
Hold buffers (15 ps margin)                  12,034       12,860 endpoints
                                                          under repair
===========================================  ===========  ==============

The worst path of the trunk tree, as the report gives it:

.. code-block:: text

   139.8  436.3 ^ u_egress.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    ...   620.6 ^ u_egress.tx_data[461]$_DFF_P_/CLK
   -143.9  slack (VIOLATED)   tx_data[461] against the mean arrival of 429 ps

The worst path of the balanced tree before repair:

.. code-block:: text

   625.0 1079.6 v input external delay
   456.6 1862.4 ^ _172313_/Y (AND3x1_ASAP7_75t_R)
   236.2 2098.6 ^ clone_1_u_egress.g_skid[0].u_gate.u_icg/ENA
   -175.1 1293.7   library setup time
   -804.9  slack (VIOLATED)

3 Diagnosis
===========

With one tree per tap and per clock gate, the tree builder balances no gate
against the free branches, so every register behind a gate is clocked about
190 ps after its free neighbours (the gate alone takes 139 ps). That skew
failed the output ports and put 12,034 hold buffers into the scan and data
paths. The balanced tree of the tree builder, whose first level splits the
strip east and west and which inserts delay buffers on the free branches,
removed nearly all of it.

What is left is structural. A clock gate is clocked ahead of its registers by
the gate and its subtree, so its enable must settle about 200 ps before the
registers' edge. ``tx_ready`` (625 ps input delay) reached the enables of the
egress output register and of the three skid entries. The hold margin of
15 ps put almost every scan input under repair.

4 Fixes
=======

The tree is the tree builder's balanced tree (``flow/clock_tree.tcl``), with
the macro clock pins joined after it (``flow/post_cts.tcl``). The egress
output register takes ``tx_ready`` on a hold multiplexer, and each skid entry
takes every beat in E2, so no late input reaches a gate enable (commit
2e09392). The clock gates are LVT (enable setup about 16 ps shorter at SS).
The hold margin is 5 ps.

5 Left Open
===========

The trunk of the plan was not kept, and the plan's section on clocking says
so. The gate enables of the window entries (36 gates, from the engines'
commit decision) were among the 161 endpoints before repair and were repaired
in cts_balanced, with no margin to spare.
