# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7 at 1.0 GHz.
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Routed partition](runs/tci_part_routed.png)

The design is not signed off. The partition is routed to GDS on its frozen outline and passes every sign-off check
(run P4, signed off again from this commit's sources). The top was last routed and signed off at run T7, where it
missed timing, slew, clock skew and the drop limit. Run T8 rebuilds the top with the candidate buffers side by side at
the north end of the spine, a designed clock trunk with balanced regions, the new supply grid, the partitions' scan
chains threaded in the RTL and the ports' handshakes decided by registers beside them. It has reached global route;
its detailed routing and sign-off are still to come, so the top's sign-off figures below are still those of run T7.

![Floorplan of run T8](runs/t8_top_floorplan.png)

## Targets and measured figures

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes | 1,000 cycles | 735 cycles | bench run `test=workload`, RTL |
| 64 identical candidates (no limit) | | 1,054 cycles | bench run `test=identical`, RTL |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0, ports and registers alike | bench run `test=workload`, RTL, table in `doc/bank_latency.rst` |
| Partition setup at SS, extracted | 0 ps | +16.3 ps | runs P4 and P5, sign-off |
| Partition hold at SS / FF, extracted | 0 ps | +8.6 ps / +1.0 ps | runs P4 and P5, sign-off |
| Top setup at SS, extracted | 0 ps | -61.0 ps sign-off (75 endpoints; -90.5 ps at an output), -114.0 ps flat (run T7); -84.8 ps sign-off (run T6); +5.4 ps at global route, not yet extracted (run T8) | runs T6 to T8, sign-off and `make flat-timing` |
| Top hold at SS / FF, extracted | 0 ps | -77.3 ps / -61.6 ps (287 endpoints at FF), flat -77.3 / -61.6 ps (run T7); -29.6 / -6.8 ps (run T6); +9.4 ps at global route, SS and FF together (run T8) | runs T6 to T8 |
| Top global route overflow | 0 | 0 on M2 to M7 | runs T6 to T8 |
| Top detailed routing | 0 markers | 0 after eight iterations (T6), after nine (T7) | runs T6 and T7 |
| Top max slew | 320 ps | 17 pins over at SS, worst 479 ps on a clock net (run T7); 242 pins, worst 676 ps (run T6) | sign-off `electrical` |
| Top clock: port skew / register clock slew at TT | 50 ps / 60 ps | 180 ps (309 of 546 port registers) / 189 ps at 8 registers (run T7); 75 ps / 143 ps (run T6); at global route of run T8 every top register within 441 to 528 ps at SS, against 213 to 791 at T7 (flow's estimate) | sign-off `clocks`, run T8's clock report |
| Partition utilization | 56% | 57.6% routed | runs P3 and P4, `make targets` |
| Partition outline | near-square, fixed at freeze | 100.062 x 91.80 um die | run P3 |
| Channels between partitions | 10 um | 2.28 um in both columns; spine 85.968 um, die 288.252 x 188.190 um | run T8, floorplan check |
| SLVT share | 32% | 1.4% partition, 1.9% top | runs P3 and T6, `make targets` |
| Layers | partition M1 to M6, top to M7 | partition M2 to M6; top signal shapes M1 to M7, M8 and M9 supply only | run T6, `make targets` |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% in the partition; top 6.48% VDD and 5.15% VSS on the old grid (runs T6 and T7); 0.65% VDD, 0.76% VSS in the early drop run of run T8's grid (estimate: macros' power only) | runs P4 and P5, sign-off `ir`, `make top-early-ir` |
| DRC, LVS, antennas | no error class beyond a stock block's | partition clean; top clean (the deck on a sample of windows; the kit has no antenna rules) | runs P4, T6 and T7, sign-off |
| Flat timing of all four partitions with the top | 0 ps | setup -114.0 ps at SS, hold -77.3 ps at SS and -61.6 ps at FF (run T7) | `make flat-timing` |
| Scan chains | every flop on a chain, shift clean | partition 8 chains of 173 to 177 flops pass (run P4); top 8 chains through the top's 886 to 890 flops and all four partitions pass (runs T6 and T7) | `make scan-shift` |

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
KLayout, Verilator, Icarus Verilog, Python 3, Tcl (`tclsh`), and for `make model` the Debian package `rumur`. The
ASAP7 platform of the flow is used as installed.

The test command, which CI runs on every landing:

    make -j 2 ci

It runs the sign-off tool's lock, design, bench, mutant and coverage checks at both levels, a comparison of the
per-bank latency table (`doc/bank_latency.rst`) with the top-level bench's workload run, a four-state Icarus
simulation in which every control output must be known after the resets, the partition's flow through detailed
placement and the top's on views of that placed partition, the floorplan and scan checks of both placed databases, and
the early constraint sign-off on each.

`make` builds both levels to GDS with the hand-off views: the partition's LEF abstract and Liberty at SS, TT and FF
(`build/tci_part/views`), and each level's GDS, DEF, netlist, SPEF and SDC (`build/LEVEL/final`). `make signoff`
builds the same and then runs the full sign-off of both levels, the flat timing (`make flat-timing`), the scan shift
simulation (`make scan-shift`), the targets that sign-off does not measure (`make targets`) and the four-state reset
check. `make bank-latency` runs the top-level bench and writes the latency table from its workload run, and
`make bank-latency-check` holds the committed table against the last CI run's log. `make top-early-ir` runs the drop
of the top's grid on the partition abstracts before placement, and `make top-routed-picture` draws the routed top. A
stage is rebuilt when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

`make handoff` gathers what chip integration receives into `build/handoff/`: for each level its GDS, netlist, SPEF and
the SDC of both modes, and for the partition also its LEF abstract, Liberty at SS, TT and FF, and its pin order table.
It then checks that the top GDS holds four placements of the partition, 16 grid SRAMs and 2 candidate buffers.
`make partition-pin-table` writes the pin order table (`doc/partition_pins.rst`) from the partition's abstract.

## Open items

Open items are listed in `signoff/pending` with their figures, and the run records give their causes. The main ones:

- The top of run T8 has reached global route with no overflow, +5.4 ps of setup and +9.4 ps of hold on global route's
  parasitics. Its detailed routing, extraction, drop analysis, sign-off, flat timing and scan shift simulation are
  still to run, so the top's sign-off figures are those of run T7.
- The top's ECO stage (`make top-eco`) has run only on a copy of the partition, where detailed routing after its edits
  left 270 markers. It has not run on a top.
- Clock: at run T8 the top's registers arrive within 87 ps of one another at global route, but the tree's insertion is
  about 500 ps at SS, so 5% OCV still costs some 25 ps on paths between regions. A single late branch is left late.
- equiv and rtl: the RTL now threads the scan chains through the partitions, so the netlist's partition pins should
  match it; this waits for a sign-off run of a routed top.
