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

![routed layout of run final13](runs/layout.png)

## Status

The block is **signed off**: the sign-off of run final13 inside
`make signoff` ends in `SIGNOFF PASS`, with 28 checks passed and 6 not
applicable (frozen, antenna, rebuilt, levels, faults, record), and renews
`runs/signoff.csv` (record `runs/closure_8.rst`). Setup meets at every
corner and mode (+13.1 ps at SS, `tx_ready` to `tx_data[0]`), and hold at
SS (+12.1 ps), TT (+10.7 ps) and FF (+0.09 ps, from the pick into egress
entry 2's header; 7 endpoints are under 5 ps at FF, a thin margin). Every port register of `core_clk` is within the 62.5 ps
limit of the mean (worst 42.4 ps at SS), no pin is over its slew or load
limit, the clock-pin slew at TT is 39.7 ps, the router check finds no
marker, short or open, and LVS and DRC pass. Static IR drop is 1.85% on VSS
and 1.54% on VDD, and the workload power at TT is 115.8 mW. The RTL is
frozen at `WINDOW_DEPTH` 1, and the outline is fixed at 493.56 x 123.39 um
(60,900 um2, 52.0% at the floorplan). `signoff run --release` on the same
database also ends in `SIGNOFF PASS` (29 checks passed, the recorded
figures among them). Release 1.0 is not yet made: it is to come from a
`make signoff` of every stage from a clean checkout of the release commit,
which has not been run (see below).

Run final13 is `make signoff` in a clean clone of 67408fb, taken up at the
routed ECO on the detailed route of run final12, which is `make signoff` in
a clean clone of 601a958 taken up at the tree stage on the synthesis,
floorplan and placement results of run final9 (their inputs unchanged since
then but for comments) with the placed scan chain listing walked from that
placement. So the signed-off block is not a run of every stage from a clean
checkout, and `signoff/pending` says so (`layout_flow`). Since final11:

- The tree stage first lifts each metadata macro two M4 pitches (96 nm) off
  the cell-link macro it stood on, with its M4-M5 vias and M5 straps
  (`flow/macro_stack_gap.tcl`, b7be5e7). Final11's last two router markers
  were that abutment: the metadata macro's lowest pin lies 48 nm above its
  south edge, where the kit asks 72 nm beside the link macro's wide M4. A
  gap in the floorplan would have moved the global placer's result (a trial
  took the `tx_ready` paths from -48.8 to -121.0 ps), so the placement is
  kept. Final12's router ended after pass 9 with no marker.
- The global route's hold repair gives the registers behind split clock
  leaves fed over more than 120 um a quarter of their worst hold path's
  launch-to-capture skew as extra hold uncertainty (601a958; 94 of 676
  registers, at most 24.1 ps). All four of final11's hold misses at FF
  captured behind such leaves; final12 met them all.
- The routed ECO's hold target is 10 ps instead of 6 (0b9f396). Final12's
  only miss was hold at FF, -0.17 ps on one scan link that the ECO's own
  extraction read at +7.25 ps; final13 swapped its launching flop to RVT
  among 1,677 hold swaps and met hold everywhere. A first change for that
  miss (918d50e, rounds without the setup guard) named a wrong cause, swapped
  nothing and is reverted (67408fb).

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

`make test` (CI) passed on a clean clone of f064e15 in 671 s alone (run
ci21), on f1ba479 in 811 s (run ci20,
beside the release sign-off run), on 601a958 in 955 s (run ci19,
beside the detailed route of run final12), on 0523a24 in 778 s alone (run
ci18), on 8ab0140 in 1,169 s (run ci17, beside the tree stage and global
route of run final11) and on 9a65e4a in 891 s alone (run ci12).

The table below compares the targets with the measured results. Rows that
name final13 give that run's sign-off (record `runs/closure_8.rst`); rows
that name an earlier run give the last figure read for that target.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | +13.1 ps; met at SS, TT and FF in func and shift | final13 sign-off |
| Output budgets at SS | >= 0 | met (full5: -825 ps at `tx_data`) | final13 sign-off |
| Hold at SS, TT, FF | >= 0 | +12.1 ps, +10.7 ps, +0.09 ps in func and shift (final12: -0.17 ps on one scan link at FF; final11: -11.6 ps on 4 endpoints) | final13 sign-off |
| Slew and load | Liberty limits | pass (worst slew 299.9 ps against 320 ps at FF) | final13 sign-off |
| Port buffers | every port | pass | final13 sign-off |
| Port-register skew | at most 62.5 ps | pass (42.4 ps at SS, 29.6 at TT, 23.4 at FF; final9: 64.3 ps at SS) | final13 sign-off |
| Clock-pin slew at TT | at most 60 ps | pass (39.7 ps) | final13 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final13 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 1.85% VSS, 1.54% VDD | final13 sign-off |
| Power, workload at TT | reported | 115.8 mW, 82.8 mW of it in the macros (estimate) | final13 sign-off |
| LVS (metal traced to cell pins) | no short or open | pass; no wire missing from the GDS (final10: 11 shorts) | final13 sign-off |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | pass, on 130 of 650 windows (final10: 1 M3.S.6) | final13 sign-off |
| Router check | no marker | pass: no marker, short or open (final11: 2, at the abutted link and metadata macros) | final13 sign-off |
| Global route overflow | 0 | 0 after 2 extra passes | final12 |
| Crossings | pass | pass | final13 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final13 own checks |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final13 own checks |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 15.2 um, `tx_ready` 357.9 um (global placement without its timing mode) | `make test` on a clean clone of 9c302c6 (run ci11) |
| SLVT share | <= 32% | 10.46% (after 3,582 swaps of the routed ECO) | final13 own checks |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 122,104 routed without fill, decap and tap | final13 own checks |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final13 |
| No unknown control output after reset | none | pass (dma_ready at core cycle 261, cfg_pkt_ready at cfg_clk cycle 7) | final13 |
| tx_beats_per_kcycle | >= 990 | 1000 | final13 sign-off |
| picks_per_kcycle | >= 990 | 1000 | final13 sign-off |
| credit_latency_cycles | <= 8 | 7 | final13 sign-off |
| empty_latency_cycles | <= 12 | 11 | final13 sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final13 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 6, 9 and 93) | final13 sign-off |
| CI time | 20 minutes | 671 s alone (ci21); 811 s beside a sign-off run (ci20) | ci21, ci20 |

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
