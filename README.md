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

![routed layout of run final7](runs/layout.png)

## Status

The block is **not signed off**: the last sign-off, run final4, ends in
`SIGNOFF FAIL` (22 checks pass; `drc` fails; `routing`, `lvs`, `slack`,
`clocks`, `electrical` and `record` are open; the sign-off record
`runs/signoff.csv` has since been renewed from final4 by `signoff run --record`). The RTL is frozen at
`WINDOW_DEPTH` 1 with one core reset register per unit, and the outline is
fixed at 493.56 x 123.39 um (60,900 um2, 52.1% at the floorplan).

Since final4 the flow cuts the rows out of the macro row's west corner,
where final4's router left 961 of its 977 markers (commits ee5999c,
e22731c); buffers each scan output port (ca7eaa7); moves a clock buffer to
its one sink group when it stands far from it (640ce75); repairs hold on the
global routes at the slow and fast corners (fe95d9b); repairs the last setup
misses on the detailed route by threshold-voltage swaps before the fill step,
which changes no wire (bc852b3, the routed ECO inside `make signoff`); and
reserves less of M4 to M7, the layers that cross the macros, in the global
route (6890629). Run final5 (clean clone of fe95d9b) stopped in detailed
placement on taps inside a hard blockage, and run final7 (clean clone of
bc852b3) in its global route with 42 overflows over the macro columns; the
same clone resumed from the global route at 6890629 (record
`runs/closure_3.rst`). The figures below are still final4's.

Run final4 is `make signoff` in a clean clone of commit 7976741, resumed in
the same clone at 1837df2 from the detailed route (below); later commits
change documents, records and the open-item list only. Against run full5,
the last sign-off before RTL freeze, setup at SS went from -327.5 ps to
-58.4 ps (386 endpoints, inside the DRR context logic), hold at FF from
-83.2 ps to -18.1 ps, slew misses from 834 pins to 2, and clock-pin slew at
TT from 299.6 ps on 170 pins to 64.3 ps on 19; no output path fails. The
router's unfinished corner leaves 977 markers, 49 LVS shorts and 116 DRC
markers, all in one place (record `runs/closure_2.rst`).

The egress output stage now chooses the next beat from registered state
only, so `tx_ready` steers nothing but the hold select at each output
register (commit 1031be9, function unchanged), and the placement moves an
input's gates with their loads when those were moved to the pins (commit
7976741). The `tx_ready` round trip that missed setup by 272.1 ps on 1,723
endpoints after the tree of run final1 is gone: after the tree's repair of
run final4 (`make signoff` in a clean clone of 7976741) setup stood at
-6.1 ps and hold at +5.0 ps in the flow's mode, and at the global route, after
the slew and load repair, at -13.6 ps and -14.7 ps, with no overflow (record
`runs/closure_2.rst`). Its detailed route converged slowly (605 markers
after 15 passes, the late ones taking 8 to 21 minutes each), so the router
now stops after pass 6, and the same clone resumed from the detailed route:
977 markers, 961 of them at the north-west corner of the first macro column,
where the register files' pin wires leave into the densest logic; a
floorplan fix for that corner is not made. The routed layout above is that
run's.

Three bench runs written from the specification fail on the RTL and stand in
`signoff/pending`, outside the sign-off run list: `read_before_posted` (reads
held behind a probe of the posted head), `turn_order` (a function takes two
turns in a row when re-appends are held back) and `posted_beside_wide` (a
read turn takes more or fewer TLPs than its quantum beside long writes).
Each needs an RTL fix or a change of the interface document, and none is
made. The ECO with repair buffers and an incremental route (`make
flow-eco`) sweeps the whole die in its detailed route and has not finished,
so it is not part of `make signoff` (records `runs/eco_2.rst`,
`runs/closure_3.rst`); `make signoff` repairs setup on the route by
threshold-voltage swaps only.

`make test` (CI) passed on a clean clone of cf80465 in 840 s with three
jobs beside a flow run (run ci3), and in 858 s alone on an earlier commit
(run ci_time_2, record `runs/ci_time.rst`).

The table below compares the targets with the measured results. Sign-off
figures are from run final4 (`make signoff` of the frozen RTL with the egress
output stage, record `runs/closure_2.rst`); function figures are from the
same sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | -58.4 ps, 386 of 38,051 endpoints, inside the DRR context logic | final4 sign-off |
| Output budgets at SS | >= 0 | no output path among the failing ones (full5: -825 ps at `tx_data`) | final4 sign-off |
| Hold at SS, TT, FF | >= 0 | -4.7 ps, -7.6 ps, -18.1 ps (400 endpoints at FF) | final4 sign-off |
| Slew and load | Liberty limits | 2 slew pins at SS (399.9 ps against 320), 0 load | final4 sign-off |
| Port buffers | every port | `scan_out[14]` and `scan_out[15]` share a flop's output net with logic | final4 sign-off |
| Port-register skew | at most 62.5 ps | 101.0 ps at SS on one register (`u_egress.carry[1]`) | final4 sign-off |
| Clock-pin slew at TT | at most 60 ps | 64.3 ps on 19 of 17,987 pins | final4 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final4 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 2.03% VSS, 1.11% VDD | final4 sign-off |
| Power, workload at TT | reported | 116.2 mW, 82.8 mW of it in the macros (estimate) | final4 sign-off |
| LVS (metal traced to cell pins) | no short or open | 49 shorts | final4 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | 116 markers in 9 rules, all at one corner | final4 sign-off |
| Router check | no marker | 977 after pass 6 (sign-off reads 930), 961 at one corner | final4 |
| Global route overflow | 0 | 0 | final4 |
| Crossings | pass | pass | final4 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final4 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final4 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 5.9 um, `tx_ready` 323.4 um | `make test` on a clean clone of cf80465 (run ci3) |
| SLVT share | <= 32% | 10.29% | final4 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 120,219 routed without fill, decap and tap | final4 own checks |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final4 |
| No unknown control output after reset | none | pass (dma_ready at core cycle 261, cfg_pkt_ready at cfg_clk cycle 7) | final4 |
| tx_beats_per_kcycle | >= 990 | 1000 | final4 sign-off |
| picks_per_kcycle | >= 990 | 1000 | final4 sign-off |
| credit_latency_cycles | <= 8 | 7 | final4 sign-off |
| empty_latency_cycles | <= 12 | 11 | final4 sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final4 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | final4 sign-off |
| CI time | 20 minutes | 840 s with three jobs beside a flow run | ci3 |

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
