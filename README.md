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

The block is **not signed off**. The last sign-off, of run final7, ends in
`SIGNOFF FAIL`: setup now meets its limit at every corner and mode, but
hold misses by up to 12.9 ps at FF (118 endpoints), two port registers lie
65.6 ps from the mean clock arrival at SS (limit 62.5), the detailed route
leaves 730 markers (74 LVS shorts), the kit's deck finds new V1 enclosure
markers across the logic, and 16 M2 wires of the database are missing from
the GDS (record `runs/closure_3.rst`; open items in `signoff/pending`).
Most of the DRC and routing markers of final7 follow from one defect of the
new routed ECO: it extracts the route in the session that writes the
database, and extraction drops the router's patch wires (sign-off's routing
check reads 44,350 markers against the router's 730). Commit 1e624b2 picks
the swaps in a session of its own and keeps the patch wires (checked on
final7's route), but no sign-off has read a database made so. Static IR drop is
2.02% on VSS and 1.19% on VDD, workload power 116.3 mW at TT. The
RTL is frozen at `WINDOW_DEPTH` 1 with one core reset register per unit, and
the outline is fixed at 493.56 x 123.39 um (60,900 um2, 52.1% at the
floorplan).

Run final7 is `make signoff` in a clean clone of commit bc852b3; its global
route left 42 overflows over the macro columns and the stock stage then
stopped, so the same clone resumed from the global route at 6890629, which
reserves less of M4 to M7. Since final4, the flow cuts the rows out of the
macro row's west corner, where final4's router left 961 of its 977 markers
(commits ee5999c, e22731c); buffers each scan output port (ca7eaa7); moves a
clock buffer to its one sink group when it stands far from it (640ce75);
repairs hold on the global routes at the slow and fast corners (fe95d9b);
and repairs the last setup misses on the detailed route by threshold-voltage
swaps before the fill step, which change no wire (bc852b3, the routed ECO
inside `make signoff`: 1,250 swaps took setup from -58.1 ps on 612 endpoints
to +3.3 ps on the flow's extraction). The corner is clear, but the router's
markers now lie over the first macro column, where the traffic that crosses
the register-file column below its top has only M6; the fix of that crossing
is the next floorplan item. Run final5 (clean clone of fe95d9b, with a hard
blockage at the corner) stopped in detailed placement on taps inside the
blockage.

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

`make test` (CI) passed on a clean clone of bc852b3 in 997 s with three
jobs and fewer threads beside a flow run (run ci6), and in 858 s alone on
an earlier commit (run ci_time_2, record `runs/ci_time.rst`); the commits
after bc852b3 change the global route's reserve, which CI does not reach,
and documents.

The table below compares the targets with the measured results. Rows that
name final7 give that run's sign-off (record `runs/closure_3.rst`); rows
that name final4 give the figures of the previous sign-off (record
`runs/closure_2.rst`) where final7's are not yet read into this table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | met at SS, TT and FF in func and shift (final4: -58.4 ps on 386 endpoints) | final7 sign-off |
| Output budgets at SS | >= 0 | met (full5: -825 ps at `tx_data`) | final7 sign-off |
| Hold at SS, TT, FF | >= 0 | -6.7 ps, -5.5 ps, -12.9 ps (2, 5 and 118 endpoints) | final7 sign-off |
| Slew and load | Liberty limits | 2 slew pins at SS (424.2 ps against 320), 12 at FF (327.7 ps), 0 load | final7 sign-off |
| Port buffers | every port | pass | final7 sign-off |
| Port-register skew | at most 62.5 ps | 65.6 ps at SS on 2 of 1,952 registers (`u_egress.g_entry[3].header[12]` late); TT and FF pass | final7 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass (final4: 64.3 ps on 19 pins) | final7 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final4 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 2.02% VSS, 1.19% VDD | final7 sign-off |
| Power, workload at TT | reported | 116.3 mW, 82.8 mW of it in the macros (estimate) | final7 sign-off |
| LVS (metal traced to cell pins) | no short or open | 74 shorts; 16 M2 wires of the database missing from the GDS | final7 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | 10 rules, 31,919 V1 enclosure markers across the logic (final4: 116 markers at one corner) | final7 sign-off |
| Router check | no marker | 730 after pass 6, 673 over the first macro column (final4: 977 at its corner) | final7 |
| Global route overflow | 0 | 0 after the reserve change (42 before) | final7 |
| Crossings | pass | pass | final4 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final7 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final7 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 5.9 um, `tx_ready` 323.4 um | `make test` on a clean clone of cf80465 (run ci3) |
| SLVT share | <= 32% | 10.62% (after 1,250 swaps of the routed ECO) | final7 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 120,862 routed without fill, decap and tap | final7 own checks |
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
