# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7 at 1.0 GHz.
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Routed top of run T10, no router markers, without the ECO stage](runs/t10_top_routed.png)

The design is not signed off. The partition is routed to GDS on its frozen outline and passes every sign-off check
(run P4, signed off again as P5). The top of run T10 has the candidate buffers side by side at the north end of the
spine, a designed clock trunk with balanced regions, the supply grid with its spine straps held back from the
partitions, the partitions' scan chains threaded in the RTL, registered port handshakes, transition limits on the
partition's input pins and a buffer at each candidate buffer's clock pin. It routes with no marker (run T10), and
sign-off's routing and LVS checks pass on it. The ECO stage repaired its timing on the flow's extraction, but its
routing of the changed nets stopped at 271 markers, so sign-off ran by check on the database before it: setup misses
by 0.2 ps at SS, hold by 8.7 ps at FF on 38 input-port paths, four pins exceed the slew limit, and the port skew
is 56.8 ps against 50 ps on four grid port registers.

## Targets and measured figures

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes | 1,000 cycles | 735 cycles | bench run `test=workload`, RTL |
| 64 identical candidates (no limit) | | 1,054 cycles | bench run `test=identical`, RTL |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0, ports and registers alike | bench run `test=workload`, RTL, table in `doc/bank_latency.rst` |
| Partition setup at SS, extracted | 0 ps | +16.3 ps | runs P4 and P5, sign-off |
| Partition hold at SS / FF, extracted | 0 ps | +8.6 ps / +1.0 ps | runs P4 and P5, sign-off |
| Top setup at SS, extracted | 0 ps | -0.2 ps at SS in func, 1 endpoint (run T10, routed, no ECO stage; sign-off's slack check); -10.3 ps at run T9d | run T10 by check |
| Top hold at SS / FF, extracted | 0 ps | met at SS and TT, -8.7 ps at FF, 38 endpoints from grid_data ports (run T10, no ECO stage; the ECO stage's repair read +0.6 ps at FF but its routing failed) | run T10 by check |
| Top global route overflow | 0 | 0 on M2 to M7 | runs T6 to T10 |
| Top detailed routing | 0 markers | 0 after the seventh iteration (run T10, sign-off `routing` passes); the ECO stage's reroute of 180 nets stopped at 271 | sign-off `routing`, run T10 |
| Top max slew | 320 ps | 4 pins over at SS, worst 396 ps at a candidate port register's data pin (run T10) | sign-off `electrical` |
| Top clock: port skew / register clock slew at TT | 50 ps / 60 ps | port skew 56.8 ps at SS, 4 of 344 port registers over (grid port registers, run T10); clock slew met. 26.8 ps / 40.3 ps and every item met at run T9d | sign-off `clocks` |
| Partition utilization | 56% | 57.6% routed | runs P3 and P4, `make targets` |
| Partition outline | near-square, fixed at freeze | 100.062 x 91.80 um die | run P3 |
| Channels between partitions | 10 um | 2.28 um in both columns; spine 85.968 um, die 288.252 x 188.190 um | run T8, floorplan check |
| SLVT share | 32% | 1.4% partition, 1.9% top | runs P3 and T6, `make targets` |
| Layers | partition M1 to M6, top to M7 | partition M2 to M6; top signal shapes M1 to M7, M8 and M9 supply only | run T6, `make targets` |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% in the partition (runs P4, P5); top 1.43% on VDD and 0.92% on VSS at SS with the workload's 129.4 mW (run T9d; 6.48% and 5.15% on the old grid at T7) | sign-off `ir` |
| DRC, LVS, antennas | no error class beyond a stock block's | partition clean (runs P4, P5); top of run T10: LVS passes, the deck's run not finished; run T9d had 2 M6 bends (M6.AUX.3) at its router markers, which T10 no longer has; clean at runs T6 and T7 on the older grid (the kit has no antenna rules) | sign-off `drc`, `lvs` |
| Flat timing of all four partitions with the top | 0 ps | setup -0.2 ps at SS, hold -8.0 ps at FF, all in the top's own logic; every partition boundary met (run T10, no ECO stage); -13.3 / -14.7 ps at T9d | `make flat-timing` |
| Scan chains | every flop on a chain, shift clean | partition 8 chains of 173 to 177 flops pass (run P4); top 12,901 scan flops all on a chain, 8 chains through all four partitions and 906 to 907 of the top's flops pass on the routed netlist (run T9d) | `make scan-shift` |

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

`make handoff` gathers what chip integration receives into `build/handoff/`: for each level its GDS, netlist, SPEF
(one extraction, given under an SS and an FF name), LEF abstract, the constraints of both modes written by OpenSTA so
that they stand alone, and the static drop report with its worst node; for the partition also its Liberty at SS, TT
and FF and its pin order table; and the flat timing reports. It checks that the top GDS holds four placements of the
partition, 16 grid SRAMs and 2 candidate buffers. It has not yet run on a routed top that passed through every stage.
`make partition-pin-table` writes the pin order table (`doc/partition_pins.rst`) from the partition's abstract.

## Open items

Open items are listed in `signoff/pending` with their figures, and the run records give their causes. The main ones:

- ECO stage: on run T10 it repaired setup (+5.1 ps at SS) and hold (+0.6 ps at FF) on the flow's extraction, but
  detailed routing of the 180 changed nets stopped at 271 markers from its fourth iteration on, and the stage wrote
  no database. The cause is not yet found (record "T10: spine strap ends held back from the partitions").
- Timing: without the ECO stage, -0.2 ps of setup and -8.7 ps of hold at FF on the routed top, and four pins over
  the slew limit, all in the top's own logic.
- Flat timing meets every partition boundary but misses by the same kind of paths as the top's own timing (run T10: -0.2 ps setup, -8.0 ps hold at FF).
- equiv and rtl: the RTL threads the scan chains through the partitions, so the netlist's partition pins should match
  it; this waits for a full sign-off run of a routed top.
- Detailed routing routes the clock nets at the default width and spacing: with the trunk's double-width rule the
  router stalled at 83 markers (run T9b).
