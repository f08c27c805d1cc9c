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

![routed layout of run final14](runs/layout.png)

## Release 1.0

Release 1.0 is the block at commit b98060c, built by run final14:
`make signoff` of every stage, from synthesis to the hand-off views, in a
clean clone of that commit with an empty build folder. Its sign-off ends in
`SIGNOFF PASS`, with 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record), and renews `runs/signoff.csv`;
`signoff run signoff/txarb.toml --release` on that database, in a clone of
cadd9d6 (b98060c with the run's `runs/signoff.csv` and open items), ends in
`SIGNOFF PASS` too, with 29 checks passed (the recorded figures among them)
in 25 minutes. The block is **signed off**. The release note is
`doc/release.rst`, and the run record `runs/release_1.rst`.

## RTL after release 1.0

The RTL at the head of `main` mends the faults that bench runs written from
the interface specification showed at the ports of release 1.0 and of the
later RTL, and the constraints time the test pins in scan shift. The faults,
the sections that state their rules, and the bench runs that fail before
each mend and pass after it are listed in `runs/faults_2.rst`. The last of
them, `bank_run_rate`, fails on 9e522c2 at window depths 1 and 3 and
passes on the head. `make bench` runs the sign-off bench at window depth 1,
`make bench-depth` the runs that depend on the depth at depths 1 to 3, and
`make bench-skew` and `make bench-order` the two runs that read or force
nets inside the design.

The mended RTL is **not signed off**. No layout of it has finished: the
layouts of the head's RTL, runs mend4 and mend5 (record `runs/mend_4.rst`),
had not reached the end of their detailed route when this state of `main`
was recorded, and the last finished layout of a mended RTL, run mend3 of
55d93d6, ended in `SIGNOFF FAIL`. Release 1.0 at b98060c (run final14) is
the last finished, signed-off layout, and the targets below are its figures
unless a row names a later run. The ECO scripts that are not part of `make
signoff` stay in `flow/` (`make flow-eco`, run last on the route of run
final4 at 7976741).

## Targets

Every target of the specification is listed below against its measured
figure. Rows that name final14 give that run's sign-off or its own checks;
rows that name another run give the last figure read for that target.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | +20.6 ps (`tx_ready` to the egress skid count); met at SS, TT and FF in func and shift | final14 sign-off | b98060c |
| Output budgets at SS | >= 0 | +58.5 ps (`tx_valid`; full5: -825 ps at `tx_data`) | final14 sign-off | b98060c |
| Hold at SS, TT, FF | >= 0 | +10.4 ps, +10.7 ps, +1.2 ps in func and shift (final13: +0.09 ps at FF) | final14 sign-off | b98060c |
| Slew and load | Liberty limits | pass (worst slew 289.7 ps against 320 ps at SS) | final14 sign-off | b98060c |
| Port buffers | every port | pass | final14 sign-off | b98060c |
| Port-register skew | at most 62.5 ps | pass (45.2 ps at SS, 32.5 at TT, 25.9 at FF) | final14 sign-off | b98060c |
| Clock-pin slew at TT | at most 60 ps | pass (52.2 ps; final13: 39.7 ps) | final14 sign-off | b98060c |
| Equivalence, RTL against netlist, gate-level simulation | pass | pass | final14 sign-off | b98060c |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 1.85% VSS, 1.32% VDD | final14 sign-off | b98060c |
| Power, workload at TT | reported | 115.9 mW, 82.8 mW of it in the macros (estimate) | final14 sign-off | b98060c |
| LVS (metal traced to cell pins) | no short or open | pass; no wire missing from the GDS | final14 sign-off | b98060c |
| DRC (the kit's deck, sampled windows) | no class beyond a stock block's | pass, on 130 of 650 windows | final14 sign-off | b98060c |
| Router check | no marker | pass: no marker, short or open | final14 sign-off | b98060c |
| Global route overflow | 0 | 0 after 2 extra passes | final14 | b98060c |
| Crossings | pass | pass | final14 sign-off | b98060c |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | final14 own checks | b98060c |
| Outline | at most 62,540 um2, 4:1, 52% | 493.56 x 123.39 um, 60,900 um2, 52.04% | final14 own checks | b98060c |
| Port registers at their pins | outputs 30 um, inputs 420 um | `tx_data` within 15.2 um, `tx_ready` 357.9 um (global placement without its timing mode) | `make test` on a clean clone (run ci22) | cadd9d6 |
| SLVT share | <= 32% | 10.77% (after 4,050 swaps of the routed ECO) | final14 own checks | b98060c |
| Instances | planned 107,325, at most 123,423 routed | 107,943 synthesized, 122,332 routed without fill, decap and tap | final14 own checks | b98060c |
| Scan shift | every chain | 17 of 17 chains, 17,979 scan flops | final14 | b98060c |
| No unknown control output after reset | none | pass (`dma_ready` at core cycle 261, `cfg_pkt_ready` at `cfg_clk` cycle 7) | final14 | b98060c |
| tx_beats_per_kcycle | >= 990 | 1000 | final14 sign-off | b98060c |
| picks_per_kcycle | >= 990 | 1000 | final14 sign-off | b98060c |
| credit_latency_cycles | <= 8 | 7 | final14 sign-off | b98060c |
| empty_latency_cycles | <= 12 | 11 | final14 sign-off | b98060c |
| Coverage, lines and branches | >= 90% | 100%, 99.28% | final14 sign-off | b98060c |
| Mutants, random and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 6, 9 and 93) | final14 sign-off | b98060c |
| CI time | 20 minutes | 838 s beside the release sign-off run (ci22); 671 s alone (ci21) | ci22, ci21 | cadd9d6, f064e15 |

The macros have abstract views with one typical timing model, so every figure
that rests on them is an estimate. Run records are in `runs/`, and the runs
table in `runs/runs.rst` names the commit of each run.

## Status

Release 1.0 meets every target in the table above, but its RTL fails the
bench runs of the table in *RTL after release 1.0*, which the RTL at the head
of `main` passes. The margins that are thin on run
final14 are hold at FF (+1.2 ps, on the scan link from `u_egress.carry[58]`
to `u_drr.write_header[53]`), the clock-pin slew at TT (52.2 ps of 60, at a
window entry's header register) and the detailed route, which ended with no
marker only after pass 13, next to the flow's end at 14. The clean run
differs from the runs it follows: its placement is not final9's, the tree
split 195 clock nets (final12: 186), the global route ended at -26.4 ps of
setup (final12: -8.0 ps) and the routed ECO took setup from -66.0 to
+1.0 ps with 4,050 swaps.

The RTL at the head synthesizes to 130,318 cells and 32,546 um2 with the
macros (run mend4, f5d0caa), 22,792 cells more than the RTL at the
freeze, most of them in the six contexts of each DRR engine, the 768
slot-bank flops of ingress and the slot banks' two pending header words. At
the fixed outline it fills 56.4% of the core at the floorplan, beyond the
52 +/- 1% that the floorplan check holds, and an outline from 52% would
exceed the die-area limit, so the outline is kept and the miss is listed
(`signoff/pending`, `utilization`); the floorplan check reports a listed
miss as open and fails on any other. The routed block of run mend3 held
144,951 instances, above the plan's limit of 123,423 (`instances`).

Run mend3 (record `runs/mend_3.rst`) is the furthest layout of a mended
RTL. Its sign-off ended in `SIGNOFF FAIL` on three checks: `routing` and
`lvs` on 29 router markers with 7 shorts, all in one pin-access window of
the DRR logic, left after the flow's last router pass, and `slack` on hold
at FF by 0.7 fs on one scan link (`u_window.g_buffer[6]` to
`u_window.g_buffer[0]`) and on shift setup from `scan_en` (-210.4 ps at SS
on 132 scan enables). Its setup in func was met at SS, TT and FF (+3.8 ps
at SS), and the other checks passed. Two flow changes answer the first and
the last of these misses, and both are in runs mend4 and mend5:

- The router may go on to pass 20, and `flow/route_repair.tcl`, after the
  detailed route, unroutes the nets around any markers left (up to 500) and
  routes them again, at most twice while the count falls. On the stock gcd
  block with its route stopped after pass 1 it took 12 markers to 1 in its
  first round and to 2 in its second; it has not yet run on this block.
- The shift miss came from the placement's repair, which made the
  `scan_en` net a chain of some 60 buffers in series, 6.4 ns long at SS.
  `flow/test_pin_tree.tcl` replaces the chain after global placement by a
  tree of three levels with at most 24 loads per buffer. The last scan
  enable is reached at 3,897 ps on the detailed placement of run mend5,
  with the tree, and at 9,371 ps on that of run mend4, with the chain
  (shift at SS, ideal clocks and placement parasitics).

Runs mend4 and mend5 lay out the head's RTL (record `runs/mend_4.rst`).
Mend4, with the router and route-repair change only, reached the end of
its global route with no overflow at 1,720,209 um, setup at -28.8 ps (TNS
-1.14 ns) and hold at -0.6 ps after the stage's repair, and 147,918
instances; its detailed route had 144,117 markers after pass 0 (mend3: 143,048) and was in pass 1 when the run was stopped. Mend5 adds the scan-enable tree. After its clock
tree, setup is at -27.4 ps (TNS -0.036 ns) and hold at +5.0 ps, and its
global route ends with no overflow at 1,711,829 um, with setup at -11.1 ps
before the stage's repair, which was still running. Neither run reached its sign-off, so the
figures of the head's layout at sign-off, the routed instance count, the
router's markers after the last pass and the shift timing with the tree
are not measured.

The hold miss of 0.7 fs on one scan link has no flow change of its own;
whether it recurs is known only from a signed-off layout. The hand-off
checks' planted faults (`make handoff-check-fault`) have not been run on a
layout of the mended RTL.

A form of `posted_turns` failed once on the release 1.0 RTL and was not
kept, and is listed in `signoff/pending`. The ECO with repair buffers and an incremental
route (`make flow-eco`) sweeps the whole die in its detailed route and has
not finished, so it is not part of `make signoff` (records `runs/eco_2.rst`,
`runs/closure_3.rst`); `make signoff` repairs setup, slew and hold on the
route by threshold-voltage swaps instead (`signoff/pending`, `eco_stage`).

The mutant check catches 29 of 30 random mutants and 19 of 20 in control
logic (survivors 6, in the pick's beat count, and 93, in the DRR's window
check at A1), and the bench reaches 100% of the RTL's lines and 99.37% of
its branches (run ci43, b273b2d). Neither survivor has a test that catches
it; the record Mutant Runs, section 4, gives the reasons to hold them
equivalent.

`make test` (CI) passed on a clean clone of b273b2d in 2,531 s (run
ci43), beside the layout runs mend4 and mend5, against the 20 minutes aimed
at; the commits after b273b2d change documents and run records only. On
1e0fbc6 it failed in 2,482 s (run ci42), in the global-placement check, on
the unconnected supply pins of the scan-enable tree's buffers, which
b273b2d joins. Release 1.0's CI took 671 s alone (run ci21).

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
