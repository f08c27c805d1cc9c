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

![placed layout](runs/layout.png)

## Status

The block is **not signed off**. It has been taken through placement; the
clock tree, routing, GDS and the full sign-off run have not been run yet. The
table below compares the targets with the latest measured results. Open items
stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func, 5% OCV, at placement | within about 5% of 1.25 ns (-60 ps) | WNS -14.0 ps, TNS -155 ps | place_2, fc0e06d |
| Hold at FF, at placement | >= 0 | +0.3 ps | place_2, fc0e06d |
| Instances | about 50,000 | 104,364 synthesized, 104,986 placed | place_2, fc0e06d |
| WINDOW_DEPTH | 1 to 3 | 2 | |
| Utilization at the floorplan | 52% | 52.19%, core 482.22 x 120.15 um | place_2, fc0e06d |
| SLVT share | <= 32% | 10.6% at placement | place_2, fc0e06d |
| Static IR drop (estimate, default activity) | <= 2.5% | VDD 3.31%, VSS 2.81% | place_2, fc0e06d |
| tx_beats_per_kcycle | >= 990 | 1000 | bench, 0a92d2a |
| picks_per_kcycle | >= 990 | 1000, at depths 1, 2, 3 | bench, 0a92d2a |
| credit_latency_cycles | <= 8 | 7 | bench, 0a92d2a |
| empty_latency_cycles | <= 12 | 11 | bench, 0a92d2a |
| Mutants caught, random draw | 26 of 30 | 27 of 30 | signoff mutants, 0689b26 |
| Mutants caught, control draw | 14 of 20 | 17 of 20 | signoff mutants, 0689b26 |
| Layers | M1-M7 only | M1-M7 (flow settings) | |

The figures at placement use estimated parasitics and ideal clocks. The
macros have abstract views with one typical timing model, so every figure
that rests on them is an estimate. Run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and behavioural macro models |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | generated stimulus and expectations |
| `flow/` | stack cut, constraints and OpenROAD flow hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan and review |
| `runs/` | run records and layout pictures |

## Tools

The build needs the installed OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with `read_slang`, Verilator, OpenROAD, KLayout, Python 3.11 and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff` counts as signed off. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design and bench, the flow through global placement, the floorplan check and the early sign-off |
| `make signoff` | rebuilds the block to GDS and runs the whole sign-off |
| `make model` | runs the Murphi models |
