# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7 at 1.0 GHz.
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Routed top of run T9d, 25 router markers left](runs/t9_top_routed.png)

The design is not signed off. The partition is routed to GDS on its frozen outline and passes every sign-off check
(run P4, signed off again as P5). The top of run T9 has the candidate buffers side by side at the north end of the
spine, a designed clock trunk with balanced regions, the new supply grid, the partitions' scan chains threaded in the
RTL, registered port handshakes, transition limits on the partition's input pins and a buffer at each candidate
buffer's clock pin. It is routed (run T9d) but detailed routing keeps 25 markers at the east partitions' M6 pins,
where the spine's M6 supply straps end 0.158 um from them; the fix is in the supply grid and needs the top rebuilt.
The ECO stage was therefore not run, and sign-off ran on T9d by check only: the drop, power and clock checks pass,
timing misses by up to 14.7 ps, three pins exceed the slew limit, and LVS (one short) and the deck (two M6 bends)
find the router's detours at the markers.

## Targets and measured figures

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes | 1,000 cycles | 735 cycles | bench run `test=workload`, RTL |
| 64 identical candidates (no limit) | | 1,054 cycles | bench run `test=identical`, RTL |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0, ports and registers alike | bench run `test=workload`, RTL, table in `doc/bank_latency.rst` |
| Partition setup at SS, extracted | 0 ps | +16.3 ps | runs P4 and P5, sign-off |
| Partition hold at SS / FF, extracted | 0 ps | +8.6 ps / +1.0 ps | runs P4 and P5, sign-off |
| Top setup at SS, extracted | 0 ps | -10.3 ps at SS in func, 8 endpoints (run T9d, routed with 25 markers, no ECO stage; sign-off's slack check); -61.0 ps sign-off, -114.0 ps flat (run T7) | run T9d by check, run T7 |
| Top hold at SS / FF, extracted | 0 ps | sign-off met at SS, -7.8 ps at TT and -14.7 ps at FF, 13 endpoints (run T9d; the flow's own extraction read -8.7 ps at SS); -77.3 / -61.6 ps (run T7) | run T9d by check, run T7 |
| Top global route overflow | 0 | 0 on M2 to M7 | runs T6 to T9b |
| Top detailed routing | 0 markers | 25 kept from the sixth iteration, all at the east partitions' M6 pins beside the spine's M6 supply straps (runs T9c, T9d); 0 at runs T6 and T7 on the older grid | sign-off `routing`, run T9d |
| Top max slew | 320 ps | 3 pins over at SS, worst 402 ps at a candidate port register's data pin (run T9d); 17 pins over at T7 | sign-off `electrical` |
| Top clock: port skew / register clock slew at TT | 50 ps / 60 ps | 26.8 ps / 40.3 ps, met at every corner (run T9d, routed; sign-off `clocks` passed every item but the pending row it made obsolete); 180 ps / 189 ps at run T7 | sign-off `clocks` |
| Partition utilization | 56% | 57.6% routed | runs P3 and P4, `make targets` |
| Partition outline | near-square, fixed at freeze | 100.062 x 91.80 um die | run P3 |
| Channels between partitions | 10 um | 2.28 um in both columns; spine 85.968 um, die 288.252 x 188.190 um | run T8, floorplan check |
| SLVT share | 32% | 1.4% partition, 1.9% top | runs P3 and T6, `make targets` |
| Layers | partition M1 to M6, top to M7 | partition M2 to M6; top signal shapes M1 to M7, M8 and M9 supply only | run T6, `make targets` |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% in the partition (runs P4, P5); top 1.43% on VDD and 0.92% on VSS at SS with the workload's 129.4 mW (run T9d; 6.48% and 5.15% on the old grid at T7) | sign-off `ir` |
| DRC, LVS, antennas | no error class beyond a stock block's | partition clean (runs P4, P5); top of run T9d: 2 M6 bends (M6.AUX.3) and one LVS short at the router's 25 markers beside the east partitions, the deck on 111 of 551 windows; clean at runs T6 and T7 on the older grid (the kit has no antenna rules) | sign-off `drc`, `lvs` |
| Flat timing of all four partitions with the top | 0 ps | setup -13.3 ps at SS, hold -14.7 ps at FF, all in the top's own logic; every partition boundary met (run T9d); -114.0 / -61.6 ps at T7 | `make flat-timing` |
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

- Routing: detailed routing of the top keeps 25 markers at the east partitions' M6 pins (run T9d), where the spine's
  M6 supply straps end 0.158 um from the MY partitions against 2.778 um from the R0 ones. The supply grid must hold
  the straps back from both columns alike, and the top be rebuilt from its grid. Until then LVS finds one short there,
  and the ECO stage, whose routing would stall on the same markers, cannot run.
- Timing: -10.3 ps of setup and -14.7 ps of hold at FF on the routed top, and three pins over the slew limit, all in
  the top's own logic and left to the ECO stage (`make top-eco`), which has run only on a copy of the partition.
- Flat timing meets every partition boundary but misses by the same paths as the top's own timing.
- equiv and rtl: the RTL threads the scan chains through the partitions, so the netlist's partition pins should match
  it; this waits for a full sign-off run of a routed top.
- Detailed routing routes the clock nets at the default width and spacing: with the trunk's double-width rule the
  router stalled at 83 markers (run T9b).
