# txarb: PCIe transmit arbiter

`txarb` is the transmit arbiter of one x8 endpoint of a SmartNIC. It takes TLPs
from the DMA engines over a 512-bit ingress link, queues them per function
(4 PFs, 252 VFs) and class in a shared pool of 512 TLP slots and 512 cells,
schedules them by deficit round robin within each PF and weighted round robin
across the PFs, holds each one until the controller's flow-control credits and
PCIe ordering allow it, and sends it to the controller's transaction layer as a
512-bit stream with the header packed ahead of the payload. It is implemented
flat in ASAP7 on an M1-M7 stack at 800 MHz, with 18 SRAM macros. The die
carries two instances from one GDS.

![routed layout of run final9](runs/layout.png)

## Status

The block is **not signed off**. The sign-off of run final9 ends in
`SIGNOFF OPEN` (its record run at 54570c8): 24 checks pass, and `routing`,
`lvs`, `slack` and `clocks` fail on items of the open-item list. The
sign-off inside that run's `make signoff` said `SIGNOFF FAIL`, since the
open-item rows for slew and DRC had nothing left under them (both are now
removed) and the recorded wire length was still final8's. Setup meets at every corner and mode (+11.0 ps at
SS). Hold misses by 1.6 ps at SS and 0.9 ps at TT on one scan input, and
by up to 20.8 ps at FF on 9 of 38,051 endpoints, most of them from the
pick's registers to egress entry 0. No pin is over its slew or load limit,
and the DRC deck finds nothing beyond the rules that stock blocks break.
The router leaves 134 markers and 34 shorts (16 LVS shorts), 132 of them in
one spot of about 8 x 5 um where the tree builder moves the clock gates of
the class buffer entries and puts the root buffers of their gated trees. One
port register, the first flop of scan chain 2, is clocked 64.3 ps before
the mean at SS (limit 62.5). Static IR drop is 1.85% on VSS and 1.57% on
VDD, and the workload power at TT is 115.8 mW (record
`runs/closure_5.rst`, open items in `signoff/pending`). The RTL is frozen
at `WINDOW_DEPTH` 1, and the outline is fixed at 493.56 x 123.39 um (60,900
um2, 52.0% at the floorplan).

Run final9 is `make signoff` in a clean clone of ab37d50. Its tree stage
stopped on a script error; the clone was fast-forwarded to 9c302c6, which
changes only the scan chain-end pick that the tree stage reads first, and
the flow was taken up again at the tree. Since final8, each channel
between the macro columns is capped at 25% placement density for the
global placer (8d843d0, ab37d50), which took the channels from 1,800 to
2,800 cells to 377 to 707, the global route from 28 extra passes to 2, and
the router's markers over the macro columns from 605 to 4; the flow's
repairs keep each net to 64 loads (8d843d0), which removed the slew misses;
and the scan chains end on flops whose clock is near the port registers'
mean (b4d9713), which took the port-register skew from 107.3 to 64.3 ps.
Spreading those clock gates after the tree is the next placement item
(a padding trial is in the record).

Three bench runs written from the specification fail on the RTL and stand in
`signoff/pending`, outside the sign-off run list: `read_before_posted` (reads
held behind a probe of the posted head), `turn_order` (a function takes two
turns in a row when re-appends are held back) and `posted_beside_wide` (a
read turn takes more or fewer TLPs than its quantum beside long writes).
Each needs an RTL fix or a change of the interface document, and none is
made. A further form of `posted_turns` failed once while that run was
written and is listed too. The ECO with repair buffers and an incremental
route (`make flow-eco`) sweeps the whole die in its detailed route and has
not finished, so it is not part of `make signoff` (records `runs/eco_2.rst`,
`runs/closure_3.rst`).

`make test` (CI) passed on a clean clone of 9a65e4a in 891 s (run ci12), on
9c302c6 in 913 s beside the detailed route of run final9 (run ci11), and on
8d843d0 in 752 s (run ci10).

The table below compares the targets with the measured results. Rows that
name final9 give that run's sign-off (record `runs/closure_5.rst`); rows
that name an earlier run give the last figure read for that target.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | +11.0 ps; met at SS, TT and FF in func and shift | final9 sign-off |
| Output budgets at SS | >= 0 | met (full5: -825 ps at `tx_data`) | final9 sign-off |
| Hold at SS, TT, FF | >= 0 | -1.6 ps, -0.9 ps (1 endpoint, `scan_in[13]`), -20.8 ps (9 of 38,051 endpoints at FF, pick to egress entry 0) | final9 sign-off |
| Slew and load | Liberty limits | pass (worst slew 311.5 ps at SS against 320; final8: 78 pins on one 152-load net) | final9 sign-off |
| Port buffers | every port | pass | final9 sign-off |
| Port-register skew | at most 62.5 ps | 64.3 ps at SS on 1 of 1,951 registers (first flop of scan chain 2, early), 48.0 at TT, 38.4 at FF | final9 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass (37.6 ps) | final9 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final9 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 1.85% VSS, 1.57% VDD | final9 sign-off |
| Power, workload at TT | reported | 115.8 mW, 82.8 mW of it in the macros (estimate) | final9 sign-off |
| LVS (metal traced to cell pins) | no short or open | 16 shorts at the router's markers; no wire missing from the GDS | final9 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | pass (final8: 1 V5 spacing marker; final7: 31,919 V1 enclosure markers) | final9 sign-off |
| Router check | no marker | 134 at sign-off (153 after pass 10), 132 of them at the clock gates of the class buffer entries (x 132 to 141 um, y 59 to 63 um) | final9 sign-off |
| Global route overflow | 0 | 0 after 2 extra passes (final8: 28) | final9 |
| Crossings | pass | pass | final9 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final9 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final9 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 15.2 um, `tx_ready` 357.9 um (global placement without its timing mode) | `make test` on a clean clone of 9c302c6 (run ci11) |
| SLVT share | <= 32% | 10.76% (after 2,554 swaps of the routed ECO) | final9 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 122,309 routed without fill, decap and tap | final9 own checks |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final9 |
| No unknown control output after reset | none | pass (dma_ready at core cycle 261, cfg_pkt_ready at cfg_clk cycle 7) | final9 |
| tx_beats_per_kcycle | >= 990 | 1000 | final9 sign-off |
| picks_per_kcycle | >= 990 | 1000 | final9 sign-off |
| credit_latency_cycles | <= 8 | 7 | final9 sign-off |
| empty_latency_cycles | <= 12 | 11 | final9 sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final9 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 6, 9 and 93) | final9 sign-off |
| CI time | 20 minutes | 891 s | ci12 |

The macros have abstract views with one typical timing model, so every figure
that rests on them is an estimate. Run records are in `runs/`, and the runs
table in `runs/runs.rst` names the commit of each run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and behavioural macro models |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | generated stimulus and expectations |
| `flow/` | stack cut, constraints, OpenROAD flow hooks and hand-off views |
| `scripts/` | own checks and the scan and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | specification, plan, review, integration and hand-off notes |
| `runs/` | run records, the sign-off record and layout pictures |

## Tools

The build needs the installed OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout,
Python 3.11 and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff` counts as signed off. `make model` also needs
Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants, the flow through global placement, the floorplan check and the early sign-off |
| `make signoff` | rebuilds the block to GDS, writes the hand-off views, and runs the whole sign-off, the own checks, the scan shift simulation and the four-state simulation; it fails if any of them fails |
| `make handoff` | the hand-off views of the routed block in `build/handoff`, and their checks |
| `make handoff-check-fault` | the hand-off checks on copies of the views with planted faults, which they must name |
| `make risk-report` | the known-risk figures of the routed block in `build/risks` |
| `make own-checks` | SLVT share, layers above M7, outline, instance count, clock insertion and skew, macro clock latency |
| `make check-scan check-xprop` | scan shift through every chain, and no unknown control output after reset |
| `make power-sources` | the assumed bump feed points in `signoff/power_sources.toml`, from the floorplan |
| `make flow-eco` | the ECO trial on the routed database (buffer repair and incremental route); not part of `make signoff`, since its detailed route does not finish (`make signoff` repairs setup on the route by threshold-voltage swaps instead) |
| `make model` | runs the Murphi models |
