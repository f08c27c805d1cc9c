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

![routed layout of run final11](runs/layout.png)

## Status

The block is **not signed off**. The sign-off of run final11 inside
`make signoff` ends in `SIGNOFF FAIL`: 24 checks pass, `routing` and
`slack` fail on items of the open-item list, and `lvs` and `drc` fail only
because their open-item rows had nothing left under them. With the open
items brought up to date (4320ca7: both rows removed, the others given
final11's figures), `signoff run --record` on the same database renews
`runs/signoff.csv` and ends in `SIGNOFF OPEN`: 26 checks pass, and
`routing` and `slack` fail only on open items.
Setup meets at every corner and mode (+18.7 ps at SS). Hold meets at SS
(+11.1 ps) and TT (+7.8 ps) and misses at FF by 11.6 ps on 4 of 38,051
endpoints, from the pick's registers and the DRR slot state into egress
entries 0 and 3, where the capturing clock runs through a copy that the
clock split feeds over a long wire. Every port register of `core_clk` is
within the 62.5 ps limit of the mean (worst 45.7 ps at SS). No pin is over
its slew or load limit. LVS and DRC pass. The router leaves 2 markers, M4
spacings between each cell-link macro and the lowest output pin of the
metadata macro that stands on it with no gap, which no route can clear.
Static IR drop is 1.85% on VSS and 1.51% on VDD, and the workload power at
TT is 115.8 mW (record `runs/closure_7.rst`, open items in
`signoff/pending`). The RTL is frozen at `WINDOW_DEPTH` 1, and the outline
is fixed at 493.56 x 123.39 um (60,900 um2, 52.0% at the floorplan).

Run final11 is `make signoff` in a clean clone of 8ab0140, taken up at the
tree stage: the clone was given the synthesis, floorplan and placement
results of run final9 (their inputs unchanged since then but for comments)
and the placed scan chain listing walked from that placement, so it is not
a run of every stage from a clean checkout. Since final10, each clock gate
is moved with the root buffers of its gated tree to a free point of a 5 um
grid before it is padded, and the padding is 20 sites a side instead of 80
(8190890): final10's padded gates stood in columns and packed the DRR
context register's logic beside them, where 92 of its 98 markers lay. The
detailed route may go on to pass 14 (8ab0140). The router's markers went
from 103 after pass 10 to 2 after pass 9 (the router skipped passes 12 to
14), its shorts from 15 to none, and LVS and DRC from 11 shorts and one
marker to none. A row height between stacked macros clears the last two
markers, but in a placement trial it moved the global placer's result and
took the `tx_ready` paths from -48.8 to -121.0 ps, so it is not committed.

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

`make test` (CI) passed on a clean clone of 0523a24 in 778 s alone (run
ci18), on 8ab0140 in 1,169 s (run ci17, at low priority beside the tree
stage and global route of run final11), on
fbc608b in 996 s (run ci15, beside the sign-off record run) and on 9a65e4a
in 891 s alone (run ci12).

The table below compares the targets with the measured results. Rows that
name final11 give that run's sign-off (record `runs/closure_7.rst`); rows
that name an earlier run give the last figure read for that target.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | +18.7 ps; met at SS, TT and FF in func and shift | final11 sign-off |
| Output budgets at SS | >= 0 | met (full5: -825 ps at `tx_data`) | final11 sign-off |
| Hold at SS, TT, FF | >= 0 | +11.1 ps, +7.8 ps, -11.6 ps (4 of 38,051 endpoints at FF, pick and DRR slot state to egress entries 0 and 3; final10: -3.2 ps on 3) | final11 sign-off |
| Slew and load | Liberty limits | pass | final11 sign-off |
| Port buffers | every port | pass | final11 sign-off |
| Port-register skew | at most 62.5 ps | pass (45.7 ps at SS, 33.3 at TT, 27.1 at FF; final9: 64.3 ps at SS) | final11 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass (37.8 ps) | final11 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final11 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 1.85% VSS, 1.51% VDD | final11 sign-off |
| Power, workload at TT | reported | 115.8 mW, 82.8 mW of it in the macros (estimate) | final11 sign-off |
| LVS (metal traced to cell pins) | no short or open | pass; no wire missing from the GDS (final10: 11 shorts) | final11 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | pass, on 130 of 650 windows (final10: 1 M3.S.6) | final11 sign-off |
| Router check | no marker | 2 (M4 spacing between each cell-link macro and the metadata macro's lowest pin above it; final10: 98) | final11 sign-off |
| Global route overflow | 0 | 0 after 2 extra passes | final11 |
| Crossings | pass | pass | final11 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final11 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final11 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 15.2 um, `tx_ready` 357.9 um (global placement without its timing mode) | `make test` on a clean clone of 9c302c6 (run ci11) |
| SLVT share | <= 32% | 10.62% (after 2,271 swaps of the routed ECO) | final11 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 122,254 routed without fill, decap and tap | final11 own checks |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final11 |
| No unknown control output after reset | none | pass (dma_ready at core cycle 261, cfg_pkt_ready at cfg_clk cycle 7) | final11 |
| tx_beats_per_kcycle | >= 990 | 1000 | final11 sign-off |
| picks_per_kcycle | >= 990 | 1000 | final11 sign-off |
| credit_latency_cycles | <= 8 | 7 | final11 sign-off |
| empty_latency_cycles | <= 12 | 11 | final11 sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final11 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 6, 9 and 93) | final11 sign-off |
| CI time | 20 minutes | 778 s alone; 1,169 s beside a flow run (ci17) | ci18 |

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
