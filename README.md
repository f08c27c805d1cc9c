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

![routed layout](runs/layout.png)

## Status

The block is **not signed off**. This release holds the first full pass: the
block was taken from RTL to a routed database and GDS on the M1-M7 stack (run
full2) and the whole sign-off was run on it in both modes at SS, TT and FF.
The layout is dirty. Detailed routing was stopped after three passes with
16,781 router markers, setup misses by up to 706 ps and hold by up to 194 ps,
and 1,186 pins break the slew limit, because the repair during global routing
was skipped and the output register sits far from its pins. The sign-off run
of full2 ended `SIGNOFF FAIL`: 22 checks passed (among them equivalence, the
RTL against the netlist, crossings, gate-level simulation, power, IR drop at
the assumed bumps, the grid, coverage and mutants), and routing, DRC, LVS,
slack, clocks and electrical failed. Every failure stands in
`signoff/pending` with its figure, the record of the run is
`runs/full_pass_1.rst`, and `runs/signoff.csv` holds the run's figures as
`signoff run --record` wrote them.

The routed layout and its sign-off run are of the RTL of commit 2e09392. Two
review findings were fixed in the RTL afterwards and are not laid out: the
output flags left unknown after reset (c7a43df) and the aging of waiting
posted arrival numbers (e10351b). `make signoff` on this commit rebuilds the
layout from the current RTL and flow, which adds the scan reorder by clock
leaf (1,483 hold buffers after the tree of run full4, against 18,814 in
full2) and bounds detailed routing to 25 passes. A fence that moved the egress
output register to its pins was tried in run full4, but its global route did
not converge, so it is not in the flow and the output timing stays open.
`make signoff` on this commit has not been run end to end; with 25 routing
passes it is expected to take several hours. `make test` (CI) took 38 minutes
on 8 threads at commit 66b351e, above the 20 minutes aimed at.

The table below compares the targets with the measured results. Layout
figures are from the routed database of run full2 (RTL of 2e09392) and its
sign-off run; bench figures are from sign-off's bench.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | WNS -706 ps, 5,152 endpoints miss | full2 sign-off |
| Output budgets at SS | >= 0 | -635 ps at `tx_data`, 242 of 542 outputs miss | full2 sign-off |
| Hold at SS, TT, FF | >= 0 | -194, -190, -186 ps | full2 sign-off |
| Slew and load | Liberty limits | 1,186 pins over slew, 21 over load at SS | full2 sign-off |
| Port-register skew | at most 62.5 ps | 85 ps at SS | full2 sign-off |
| Clock-pin slew at TT | at most 60 ps | 91 ps, 35 of 18,926 pins | full2 sign-off |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | PASS | full2 sign-off |
| LVS (metal traced to cell pins) | no short or open | 822 shorts | full2 sign-off |
| DRC (the kit's deck, 130 of 650 windows) | no class beyond a stock block's | 10 rule classes fail, all from routing (M2 to M5 spacing, V1 to V5 cuts); no power-grid rule fails | full2 sign-off |
| Router check | no marker | 31 of 35 rule items fail, 5,466 end-of-line keep-outs on M2 the most | full2 sign-off |
| RTL against the final netlist | equal | pass | full2 sign-off |
| Equivalence, crossings, gate-level simulation | pass | pass | full2 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | `make check-layers`, full2 |
| Outline | 4:1, 52% at the floorplan | 495.9 x 123.5 um (4.014), 52.09% | `make check-outline`, full2 |
| SLVT share | <= 32% | 12.01% | `make check-vt-mix`, full2 |
| Instances | about 50,000 | 129,857 logic cells routed, 106,746 synthesized | `make check-instances`, full2 |
| Scan shift | every chain | 17 chains pass | `make check-scan`, full2 |
| No unknown control output after reset | none | `tx_sop`, `tx_eop` unknown (fixed in c7a43df, not laid out) | `make check-xprop`, full2 |
| tx_beats_per_kcycle | >= 990 | 1000 | bench |
| picks_per_kcycle | >= 990 | 1000, at depths 1, 2, 3 | bench |
| credit_latency_cycles | <= 8 | 7 | bench |
| empty_latency_cycles | <= 12 | 11 | bench |
| Coverage, lines and branches | >= 90% | 99.86%, 99.09% | signoff coverage, e10351b |
| Mutants, random and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, e10351b |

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
| `make handoff` | the hand-off views of the routed block in `build/handoff` |
| `make own-checks` | SLVT share, layers above M7, outline, instance count, clock insertion and skew |
| `make check-scan check-xprop` | scan shift through every chain, and no unknown control output after reset |
| `make power-sources` | the assumed bump feed points in `signoff/power_sources.toml`, from the floorplan |
| `make model` | runs the Murphi models |
