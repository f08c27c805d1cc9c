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

![routed layout of run final10](runs/layout.png)

## Status

The block is **not signed off**. The sign-off of run final10 ends in
`SIGNOFF FAIL`: 24 checks pass, `routing`, `lvs` and `slack` fail on items
of the open-item list, `drc` fails on one marker that no open item named
when the run began, and `clocks` fails only because its open-item row had
nothing left under it. With the open items brought up to date (d2f1410:
the clock row removed, a DRC row added), `signoff run --record` on the same
database ends in `SIGNOFF OPEN`: 24 checks pass and `routing`, `drc`, `lvs`
and `slack` fail only on open items. Setup meets at every
corner and mode (+9.6 ps at SS). Hold meets at SS (+11.9 ps) and TT
(+8.6 ps) and misses at FF by 3.2 ps on 3 of 38,051 endpoints, from the
pick's registers to egress entry 0 and between two class buffer entries.
Every port register of `core_clk` is within the 62.5 ps limit of the mean
(worst 50.9 ps at SS). No pin is over its slew or load limit. The router
leaves 98 markers and 15 shorts (11 LVS shorts, 1 DRC marker), 92 of them
in one spot of about 10 x 12 um at the DRR context register and its
multiplexers. Static IR drop is 1.85% on VSS and 1.52% on VDD, and the
workload power at TT is 115.8 mW (record `runs/closure_6.rst`, open items
in `signoff/pending`). The RTL is frozen at `WINDOW_DEPTH` 1, and the
outline is fixed at 493.56 x 123.39 um (60,900 um2, 52.0% at the
floorplan).

Run final10 is `make signoff` in a clean clone of 72c98c1, taken up at the
tree stage: the clone was given final9's synthesis, floorplan and
placement results (their inputs unchanged since final9 but for comments)
and the placed scan chain listing walked from final9's placement, so it is
not a run of every stage from a clean checkout. Since final9, the clock
gates and the root buffers of their gated trees are padded after the tree
(72c98c1), which took the router's markers from 153 to 103 after the last
pass (134 to 98 at sign-off, 34 to 15 shorts); and the scan
chain ends are the flops nearest their ports whose clocks lie within 10 ps
of the port registers' mean, away from clock gates where they can
(72c98c1), which took the port-register skew from 64.3 ps to 50.9 ps at SS
and the SS and TT hold misses at `scan_in[13]` away. The markers that
are left lie at the DRR context register's multiplexers, beside 8 of the
padded gates; capping the placement density there is the next placement
item.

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

`make test` (CI) passed on a clean clone of fbc608b in 996 s (run ci15,
at low priority beside the sign-off record run), on 72c98c1 in 1,333 s
beside the detailed route of run final10 (run ci14) and on 9a65e4a in 891 s
alone (run ci12).

The table below compares the targets with the measured results. Rows that
name final10 give that run's sign-off (record `runs/closure_6.rst`); rows
that name an earlier run give the last figure read for that target.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | +9.6 ps; met at SS, TT and FF in func and shift | final10 sign-off |
| Output budgets at SS | >= 0 | met (full5: -825 ps at `tx_data`) | final10 sign-off |
| Hold at SS, TT, FF | >= 0 | +11.9 ps, +8.6 ps, -3.2 ps (3 of 38,051 endpoints at FF, pick to egress entry 0 and between class buffer entries) | final10 sign-off |
| Slew and load | Liberty limits | pass | final10 sign-off |
| Port buffers | every port | pass | final10 sign-off |
| Port-register skew | at most 62.5 ps | pass (50.9 ps at SS, 37.9 at TT, 31.2 at FF; final9: 64.3 ps at SS) | final10 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass (40.7 ps) | final10 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final10 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 1.85% VSS, 1.52% VDD | final10 sign-off |
| Power, workload at TT | reported | 115.8 mW, 82.8 mW of it in the macros (estimate) | final10 sign-off |
| LVS (metal traced to cell pins) | no short or open | 11 shorts at the router's markers; no wire missing from the GDS | final10 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | 1 M3 corner spacing (M3.S.6) at the router's markers (final9: pass) | final10 sign-off |
| Router check | no marker | 98 at sign-off (103 after pass 10), 92 of them at the DRR context register (x 128 to 138 um, y 54 to 66 um) | final10 sign-off |
| Global route overflow | 0 | 0 after 2 extra passes | final10 |
| Crossings | pass | pass | final10 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final10 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final10 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 15.2 um, `tx_ready` 357.9 um (global placement without its timing mode) | `make test` on a clean clone of 9c302c6 (run ci11) |
| SLVT share | <= 32% | 10.65% (after 2,740 swaps of the routed ECO) | final10 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 122,112 routed without fill, decap and tap | final10 own checks |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final10 |
| No unknown control output after reset | none | pass (dma_ready at core cycle 261, cfg_pkt_ready at cfg_clk cycle 7) | final10 |
| tx_beats_per_kcycle | >= 990 | 1000 | final10 sign-off |
| picks_per_kcycle | >= 990 | 1000 | final10 sign-off |
| credit_latency_cycles | <= 8 | 7 | final10 sign-off |
| empty_latency_cycles | <= 12 | 11 | final10 sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final10 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 6, 9 and 93) | final10 sign-off |
| CI time | 20 minutes | 996 s (beside a sign-off run); 891 s alone (ci12) | ci15 |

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
