# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7 at 1.0 GHz.
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Placed top level](runs/tci_top_placement.png)

The design is not signed off. It is at trial placement: both levels are synthesized and placed at full size on their
designed floorplans, with no clock tree, routing or GDS yet.

## Targets and measured figures

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes | 1,000 cycles | 733 cycles | bench run `test=workload`, RTL |
| 64 identical candidates (no limit) | | 1,052 cycles | bench run `test=identical`, RTL |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0 | bench run `test=workload`, RTL |
| Partition setup slack at SS, placed, ideal clock | 0 ps | +9.1 ps, TNS 0 | run P1 (runs/) |
| Top setup slack at SS, placed, ideal clocks | 0 ps | +6.0 ps, TNS 0, hold +19.4 ps | run T3 (runs/) |
| Partition utilization | 56% | 48.5% at placement, before clock tree and hold buffers | run P1 |
| Partition outline | near-square | 100.06 x 92.61 um die | run P1 |
| Channels between partitions | 10 um | 2.24 um; spine 76.7 um, die 279.02 x 189.81 um | run T3 |
| Top global route overflow | 0 | 0 on M2 to M7 | run T3 |
| SLVT share | 32% | 1.0% partition, 1.4% top, at placement | runs P1, T3 |
| Hold at SS and FF, routed | 0 ps | not yet measured | |
| Static IR drop | 0.5% partition, 2.5% top | not yet measured | |
| Layers | partition M2 to M6, top M2 to M7 | set in both flows, not yet routed | |
| Flat timing of all four partitions with the top | | not yet run | |

Cell counts (run P1 and T1): the partition synthesizes to 11,127 cells and places as 13,415 with 1,975 taps. The top's
own logic synthesizes to 35,573 cells and places as 38,080 with 2,451 taps. All figures at placement rest on the typical-only SRAM views with a 10%
derate, so they are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the overwrite models of both SRAMs |
| `tests/cases/` | workload candidates written by `model/workload.py` |
| `model/` | reference model in Python, Murphi models of the lane protocol |
| `constraints/` | SDC of both levels, with the sign-off mode files |
| `flow/` | synthesis settings and the OpenROAD stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review, model notes |
| `runs/` | runs table, run records and layout pictures |

## Building and testing

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3, and for `make model` the Debian package `rumur`. The ASAP7 platform of the flow is used as
installed.

The test command, which CI runs on every landing:

    make -j 2 ci

It runs the sign-off tool's lock, design, bench and mutant checks at both levels, a four-state Icarus simulation in
which every control output must be known after the resets, both levels' flows through detailed placement with their
floorplan checks, and the early constraint sign-off on each placed database. Other targets:
`make part-place`, `make top-place`, `make model` (Murphi models, outside CI) and `make signoff` (every check at both
levels, which fails until routing and GDS exist). `build/` may be a link to a folder elsewhere.

## Open items

Open work is listed in `signoff/pending` and in the runs records. The main items are the clock trees, routing, GDS,
the partition views from the routed database, the top's scan chains through the partitions, IR analysis, flat timing
and the full sign-off run at both levels.
