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

The block is **not signed off**. The table below compares the targets with the
latest measured results. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, func | 1.25 ns | not yet measured | |
| Instances | about 50,000 | not yet measured | |
| tx_beats_per_kcycle | >= 990 | not yet measured | |
| picks_per_kcycle | >= 990 | not yet measured | |
| credit_latency_cycles | <= 8 | not yet measured | |
| empty_latency_cycles | <= 12 | not yet measured | |
| Static IR drop | <= 2.5% | not yet measured | |
| SLVT share | <= 32% | not yet measured | |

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
