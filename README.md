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

![routed layout of run final8](runs/layout.png)

## Status

The block is **not signed off**. The last sign-off, of run final8, ends in
`SIGNOFF OPEN`: every failing item is on the open-item list, and 22 checks
pass. Setup meets at every corner and mode (+9.5 ps at SS), and hold meets at
SS and TT but misses by up to 6.6 ps at FF on 7 of 38,051 endpoints. The
router leaves 547 markers and 161 shorts (48 LVS shorts, 1 DRC marker), all
where wires cross the macro columns on M6. One net of 152 loads at the west
edge is over the slew limit (78 pins at SS), and `u_egress.carry[20]` is
clocked 107.3 ps before the mean of the port registers at SS (limit 62.5).
Static IR drop is 1.90% on VSS and 1.05% on VDD, and the workload power at TT
is 116.4 mW (record `runs/closure_4.rst`, open items in `signoff/pending`).
The RTL is frozen at `WINDOW_DEPTH` 1, and the outline is fixed at 493.56 x
123.39 um (60,900 um2, 52.0% at the floorplan).

Run final8 is `make signoff` in a clean clone of commit a2df76a. During its
placement the clone was fast-forwarded to 26f452f, which changes only the
routed ECO's script, read first by the fill step. Every stage ran once. Since
final7, the two register files of each regfile column are spread over the
row's height with a 16.8 um gap between them (a2df76a), and the routed ECO,
which swaps threshold-voltage flavours and moves no wire, also repairs hold
(3c046d3) and slew (26f452f). The ECO took setup from -49.4 to +2.7 ps and
hold at the fast corner from -16.7 ps on 128 endpoints to -5.4 ps on 5, on the
flow's own extraction. It now picks its swaps in a session of its own, so the
router's patch wires are kept, and the 31,919 V1 enclosure markers and the 74
LVS shorts of final7 are gone. The gap moved the M6 crossing but did not
remove it. Each channel between the macro columns holds 1,800 to 2,800 cells,
many of them window, egress and pick logic that does not belong to the
channel's macros, and their wires to the west logic cross the columns on M6.
Keeping that logic out of the channels is the next floorplan item.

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

`make test` (CI) passed on a clean clone of ba79b68 in 825 s (run ci9), and
on 19ed8ad in 910 s beside the end of a flow run (run ci8).

The table below compares the targets with the measured results. Rows that
name final8 give that run's sign-off (record `runs/closure_4.rst`); rows
that name an earlier run give the last figure read for that target.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | +9.5 ps; met at SS, TT and FF in func and shift | final8 sign-off |
| Output budgets at SS | >= 0 | met (full5: -825 ps at `tx_data`) | final8 sign-off |
| Hold at SS, TT, FF | >= 0 | +5.8 ps, +6.5 ps, -6.6 ps (7 of 38,051 endpoints at FF) | final8 sign-off |
| Slew and load | Liberty limits | 78 slew pins at SS (391.4 ps against 320), 89 at FF, all on one 152-load net; 0 load | final8 sign-off |
| Port buffers | every port | pass | final8 sign-off |
| Port-register skew | at most 62.5 ps | 107.3 ps at SS on 3 of 1,953 registers (`u_egress.carry[20]` early), 85.8 at TT, 72.7 at FF | final8 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass (45.8 ps) | final8 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final8 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 1.90% VSS, 1.05% VDD | final8 sign-off |
| Power, workload at TT | reported | 116.4 mW, 82.8 mW of it in the macros (estimate) | final8 sign-off |
| LVS (metal traced to cell pins) | no short or open | 48 shorts at the router's markers; no wire missing from the GDS | final8 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | 1 V5 spacing marker over the link column (final7: 31,919 V1 enclosure markers) | final8 sign-off |
| Router check | no marker | 547 at sign-off (619 after pass 10), over the register-file and link columns | final8 sign-off |
| Global route overflow | 0 | 0 after 28 extra passes | final8 |
| Crossings | pass | pass | final8 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final8 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final8 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 5.9 um, `tx_ready` 323.4 um | `make test` on a clean clone of cf80465 (run ci3) |
| SLVT share | <= 32% | 10.47% (after 2,040 swaps of the routed ECO) | final8 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 122,106 routed without fill, decap and tap | final8 own checks |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final8 |
| No unknown control output after reset | none | pass (dma_ready at core cycle 261, cfg_pkt_ready at cfg_clk cycle 7) | final8 |
| tx_beats_per_kcycle | >= 990 | 1000 | final8 sign-off |
| picks_per_kcycle | >= 990 | 1000 | final8 sign-off |
| credit_latency_cycles | <= 8 | 7 | final8 sign-off |
| empty_latency_cycles | <= 12 | 11 | final8 sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final8 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 6, 9 and 93) | final8 record run |
| CI time | 20 minutes | 825 s | ci9 |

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
