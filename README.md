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

The block is **not signed off**. `make signoff FLOW_THREADS=14` ran end to
end from a clean clone of commit 0904685 (run full5, 3 hours 4 minutes): it
built the block from the RTL to GDS on the M1-M7 stack, wrote the hand-off
views, and ran the whole sign-off in both modes at SS, TT and FF, the own
checks and the scan and four-state simulations. Its verdict was
`SIGNOFF FAIL`: 16 checks passed, among them crossings, the grid, the
macros, the constraints, coverage and mutants. DRC found no rule broken
beyond a stock block's in its sampled windows, and failed only on a pending
row that no longer matched anything. The global route ended with no
overflow, and detailed routing converged from 75,895 markers to 20 in its
nine passes.

Two kinds of miss remain. The first is a fault of the flow, found by the run
and fixed after it. The scan reorder moved three scan-out ports to new chain
ends but left their old nets with the ports' names, so the netlist wrote
three functional nets as `scan_out[4]`, `scan_out[5]` and `scan_out[6]`.
Equivalence, the RTL comparison, the driver check, gate-level simulation,
power, IR and the scan shift of chains 4 to 6 failed on it. Commit 92d5df1
renames the old nets. The same netlist with the three nets renamed passed
those checks (run full5_alias). Run full6 ran the fixed flow from full5's
placement to GDS with the same 20 router markers, and equivalence, the RTL
comparison, the driver check and gate-level simulation passed on its
netlist; its whole sign-off and a clean-clone `make signoff` of the fixed
flow have not been run. The second kind is closure. Setup misses by 327.5 ps inside the block
and by 825 ps at the `tx_data` outputs, hold by 83.2 ps at FF, 834 pins
break the slew limit, clock-pin slew reaches 299.6 ps at TT, and 20 router
markers and one short are left. The flow has no ECO stage on the routed
block yet (run record `runs/eco_1.rst`). Every miss stands in
`signoff/pending` with its figure, and the run's record is
`runs/full_pass_2.rst`. `runs/signoff.csv` still holds the figures of run
full2, so the record check fails against full5.

The RTL is not changed by this pass and is ready to freeze for layout. At
commit e10351b synthesis gives 111,115 cells (111,097 standard cells and the
18 macros) in 30,880 um2, of which the macros take 16,621 um2 and the
standard cells 14,259 um2. At 52% utilization the 4:1 outline is a die of
501.1 x 124.8 um (aspect 4.015), with a core of 497.0 x 120.4 um. The output timing may still call for an output stage
placed at the pins, which is a floorplan change and not an RTL change.
`make test` (CI) took 30 minutes at commit 92a003a, above the 20 minutes
aimed at.

The table below compares the targets with the measured results. Layout
figures are from the routed database of run full5 and its sign-off run;
function figures are from sign-off's bench, coverage and mutants in the same
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV | >= 0 | WNS -327.5 ps inside the block, 684 of 42,017 endpoints miss | full5 sign-off |
| Output budgets at SS | >= 0 | -825 ps at `tx_data`, 219 of 542 outputs miss | full5 sign-off |
| Hold at SS, TT, FF | >= 0 | -63.2 ps at SS, -83.2 ps at FF (1,595 endpoints) | full5 sign-off |
| Slew and load | Liberty limits | 834 pins over slew, 6 over load at SS | full5 sign-off |
| Port-register skew | at most 62.5 ps | 53.2 ps | full5 sign-off |
| Clock-pin slew at TT | at most 60 ps | 299.6 ps, 170 of 19,964 pins | full5 sign-off |
| Equivalence, RTL against netlist, gate-level simulation | pass | fail on the three aliased scan-out nets; pass with them renamed | full5, full5_alias |
| Static IR drop, workload activity, assumed bumps | <= 2.5% per rail | 2.01% VSS, 1.40% VDD with the nets renamed (not measured in full5, whose workload failed) | full5_alias |
| Power, workload at TT | reported | 120.1 mW, 82.7 mW of it in the macros | full5_alias |
| LVS (metal traced to cell pins) | no short or open | 1 short | full5 sign-off |
| DRC (the kit's deck, 133 of 663 windows) | no class beyond a stock block's | pass | full5 sign-off |
| Router check | no marker | 20 markers | full5 sign-off |
| Global route overflow | 0 | 0 | full5 |
| Crossings | pass | pass | full5 sign-off |
| Layers | M1-M7 only | nothing above M7 in GDS, LEF, DEF | `make check-layers`, full5 |
| Outline | 4:1, 52% at the floorplan | 501.1 x 124.8 um (4.015), 52.17% | `make check-outline`, full5 |
| SLVT share | <= 32% | 13.10% | `make check-vt-mix`, full5 |
| Instances | planned 107,325, at most 123,423 routed | 107,325 synthesized (107,307 cells and 18 macros); 122,613 routed in full5, at `WINDOW_DEPTH` 2 | synthesis of afc1013, full5 |
| Scan shift | every chain | 14 of 17 chains in full5 (chains 4 to 6 hit the aliased nets), 17 of 17 with the nets renamed | `make check-scan`, full5, full5_alias |
| No unknown control output after reset | none | pass | `make check-xprop`, full5 |
| tx_beats_per_kcycle | >= 990 | 1000 | bench |
| picks_per_kcycle | >= 990 | 1000, at depths 1, 2, 3 | bench |
| credit_latency_cycles | <= 8 | 7 | bench |
| empty_latency_cycles | <= 12 | 11 | bench |
| Coverage, lines and branches | >= 90% | 99.86%, 99.09% | full5 sign-off |
| Mutants, random and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | full5 sign-off |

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
| `make model` | runs the Murphi models |
