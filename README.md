# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7 at 1.0 GHz.
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Routed partition](runs/tci_part_routed.png)

The design is not signed off. The RTL is frozen at commit 88dc0b5. The partition is routed to GDS on its frozen
outline and passes every sign-off check after a threshold-voltage ECO (run P4). The top is routed to GDS with no router
markers (run T6), but misses setup by 84.8 ps and hold by 29.6 ps on the flow's extracted timing, and has not yet
been through sign-off, flat timing or its scan shift simulation.

## Targets and measured figures

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes | 1,000 cycles | 733 cycles | bench run `test=workload`, RTL |
| 64 identical candidates (no limit) | | 1,052 cycles | bench run `test=identical`, RTL |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0 | bench run `test=workload`, RTL |
| Partition setup at SS, extracted | 0 ps | +16.3 ps | run P4, sign-off |
| Partition hold at SS / FF, extracted | 0 ps | +8.6 ps / +1.0 ps | run P4, sign-off |
| Top setup at SS, global route | 0 ps | -88.0 ps, TNS -124 ps (run T6); -0.7 ps with the flow's current repair (run T6b) | runs T6 and T6b |
| Top hold at SS / FF, global route | 0 ps | -22.2 ps (run T6); +5.8 ps (run T6b) | runs T6 and T6b |
| Top global route overflow | 0 | 0 on M2 to M7 | run T6 |
| Top detailed routing | 0 markers | 0 after eight iterations | run T6 |
| Top setup / hold, flow's extracted timing | 0 ps | -84.8 ps at SS (TNS -595 ps) / -29.6 ps at SS, -6.8 ps at FF | run T6 |
| Partition utilization | 56% | 57.6% routed | runs P3 and P4, `make targets` |
| Partition outline | near-square, fixed at freeze | 100.062 x 91.80 um die | run P3 |
| Channels between partitions | 10 um | 2.28 um in both columns; spine 77.382 um, die 279.666 x 188.190 um | run T5, `make targets` |
| SLVT share | 32% | 1.4% partition, 1.9% top | runs P3 and T5, `make targets` |
| Layers | partition M1 to M6, top to M7 | partition M2 to M6 routed; top not yet detailed-routed | `make targets` |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% in the partition; top not yet run | run P4, sign-off `ir` |
| DRC, LVS, antennas | no error class beyond a stock block's | partition clean; top not yet run | run P4, sign-off |
| Flat timing of all four partitions with the top | 0 ps | not yet run | `make flat-timing` |
| Scan chains | every flop on a chain, shift clean | partition 8 chains of 173 to 177 flops pass (run P4); top chains stitched and traced at placement, simulation waits for the routed netlist | `make scan-shift` |

All timing that touches the SRAMs rests on their typical-only views with a 10% derate, and the partition's timing at
the top rests on its abstract views, so those figures are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level and partition testbenches, and the overwrite models of both SRAMs |
| `tests/` | workload candidates (`cases/`), the four-state reset check and the scan shift simulation |
| `model/` | reference model in Python, Murphi models of the lane protocol |
| `constraints/` | SDC of both levels, with the sign-off mode files |
| `flow/` | synthesis settings, the OpenROAD stages of both levels, floorplan, flat timing and targets checks |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the open items |
| `doc/` | specification, interface, design review, model notes |
| `runs/` | runs table, run records and layout pictures |

## Building and testing

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys,
KLayout, Verilator, Icarus Verilog, Python 3, and for `make model` the Debian package `rumur`. The ASAP7 platform of
the flow is used as installed.

The test command, which CI runs on every landing:

    make -j 2 ci

It runs the sign-off tool's lock, design, bench, mutant and coverage checks at both levels, a four-state Icarus
simulation in which every control output must be known after the resets, the partition's flow through detailed
placement and the top's on views of that placed partition, the floorplan and scan checks of both placed databases, and
the early constraint sign-off on each.

`make` builds both levels to GDS with the hand-off views: the partition's LEF abstract and Liberty at SS, TT and FF
(`build/tci_part/views`), and each level's GDS, DEF, netlist, SPEF and SDC (`build/LEVEL/final`). `make signoff`
builds the same and then runs the full sign-off of both levels, the flat timing (`make flat-timing`), the scan shift
simulation (`make scan-shift`), the targets that sign-off does not measure (`make targets`) and the four-state reset
check. A stage is rebuilt when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

## Open items

Open items are listed in `signoff/pending` with their figures, and the runs records give their causes. The main ones:

- The routed top (run T6) has not been through sign-off. Its setup and hold misses come from global route, where
  run T6b's repair, now in the flow, met timing (-0.7 ps and +5.8 ps) but has not yet been routed.
- The router's first iterations were slow where traffic crosses the candidate buffers on M6. The logic that talks
  across the buffers belongs north of them.
- Flat timing, the top's scan shift simulation, its IR, DRC and LVS have not been run on the routed top.
