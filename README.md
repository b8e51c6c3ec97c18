# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7 at 1.0 GHz.
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Routed top of run T11](runs/t11_top_routed.png)

Release 1.0 is built from commit 1ffe34c. One `make signoff` on a clean clone of that commit, with `build/` an empty
link, built both levels and gave SIGNOFF PASS for `tci_part` and for `tci_top`, and the project's own checks passed on
it: flat timing of the four placed partitions with the top at SS and FF in both modes, the scan shift simulation, the
targets script and the four-state reset check. `signoff run signoff/NAME.toml --release` then passed at both levels
(record "R1: release 1.0, one make signoff from a clean checkout"). Its figures equal those of run T11, which make
had built stage by stage from the same scripts, and the table below names the run that each figure comes from. Run
R2 repeated the whole release on a new machine from an empty build folder, from a later commit whose flow and design
files equal 1ffe34c's, and gave the same verdicts and figures (record "R2: release 1.0 rebuilt from a clean checkout
on a replaced machine").

Release 1.1 is not yet signed off. Its candidate, run R3 (commit 696f213, record "R3: release 1.1 candidate, the clock
trunk on its own rule"), gave SIGNOFF PASS for `tci_part` and every project check passed, but `tci_top` failed
sign-off on one M3 corner between the clock trunk and a neighbouring net. R3 also began on a clean clone and was
carried forward through four fixes in the same build folder, so it is not a clean release run. Against release 1.0
the candidate carries the clock trunk on a wide rule, routed alone in its own stage on M6 and M7 and held through
every later route, a threshold-voltage swap stage after the ECO stage's reroute, the port budgets counted from the
routed clock arrival in the ECO stages, a Liberty model of the top in the hand-off with its check against the flat
run, a proof of the surviving mutant in CI and one list of what sign-off does not analyse. Either release is rebuilt
by checking out its commit, linking `build/` to an empty folder and running `make signoff`, then
`signoff run signoff/NAME.toml --release` for both levels and `make handoff`. The table below is release 1.0's.

The partition is routed to GDS on its frozen outline (run P4, signed off again as P5 and with T11). The top has the
candidate buffers side by side at the north end of the spine, a designed clock trunk with balanced regions, a supply
grid fed from M9 straps over the bumps, the partitions' scan chains threaded in the RTL and registered port
handshakes. Its ECO stage removes balance delay buffers ahead of clock branches that come out late on the routed
wires, repairs slew, setup and hold, and routes the whole top again (record "T11: the ECO stage on the routed top").

## Targets and measured figures

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes | 1,000 cycles | 735 cycles | bench run `test=workload`, RTL |
| 64 identical candidates (no limit) | | 1,054 cycles | bench run `test=identical`, RTL |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0, ports and registers alike | bench run `test=workload`, RTL, table in `doc/bank_latency.rst` |
| Partition setup at SS, extracted | 0 ps | +16.3 ps | run R1 (as P4, P5 and T11), sign-off |
| Partition hold at SS / FF, extracted | 0 ps | +27.6 ps / +1.0 ps, +15.8 ps at TT | run R1 (as P5 and T11), sign-off |
| Top setup at SS, extracted | 0 ps | +3.6 ps in func (a lane's `head_valid` to another lane's `step_x`); -0.2 ps at run T10 before the ECO stage | run R1 (as T11), sign-off `slack` |
| Top hold at SS / FF, extracted | 0 ps | +14.6 ps / +1.1 ps, +8.0 ps at TT; -8.7 ps at FF at run T10 before the ECO stage | run R1 (as T11), sign-off `slack` |
| Top global route overflow | 0 | 0 on M2 to M7 | runs T6 to T11, R1 |
| Top detailed routing | 0 markers | 0 after the seventh iteration of the ECO stage's route | run R1 (as T11), sign-off `routing` |
| Top max slew | 320 ps | 308.7 ps at SS, no pin over | run R1 (as T11), sign-off `electrical` |
| Top clock: port skew / register clock slew at TT | 50 ps / 60 ps | 30.6 ps at SS (25.5 ps at TT) / 42.0 ps; 56.8 ps port skew at run T10 before the ECO stage | run R1 (as T11), sign-off `clocks` |
| Partition utilization | 56% | 57.6% routed | runs P3, P4 and R1, `make targets` |
| Partition outline | near-square, fixed at freeze | 100.062 x 91.80 um die | run P3 |
| Channels between partitions | 10 um | 2.28 um in both columns; spine 85.968 um, die 288.252 x 188.190 um | run T8, floorplan check |
| SLVT share | 32% | 1.4% partition, 2.6% top | run R1, `make targets` |
| Layers | partition M1 to M6, top to M7 | partition M2 to M6; top signal shapes M1 to M7, M8 and M9 supply only | runs T6 and R1, `make targets` |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% in the partition (runs P4, P5, R1); top 1.23% on VDD and 0.92% on VSS at SS with the workload's 129.5 mW | run R1 (as T11), sign-off `ir` |
| DRC, LVS, antennas | no error class beyond a stock block's | partition clean (runs P4, P5, R1); top of runs T11 and R1 clean on the deck's 111 windows and LVS passes (the kit has no antenna rules) | sign-off `drc`, `lvs` |
| Flat timing of all four partitions with the top | 0 ps | met: setup +3.6 ps at SS, hold +1.0 ps at FF, in func and shift | run R1 (as T11), `make flat-timing` |
| Scan chains | every flop on a chain, shift clean | partition 8 chains of 173 to 177 flops; top 12,901 scan flops all on a chain, 8 chains of 1,598 to 1,615 flops through all four partitions, every chain passes on the routed netlists | run R1 (as T11), `make scan-shift` |

All timing that touches the SRAMs rests on their typical-only views with a 10% derate, and the partition's timing at
the top rests on its abstract views, so those figures are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level and partition testbenches, and the overwrite models of both SRAMs |
| `tests/` | workload candidates (`cases/`), the four-state reset check, the scan shift simulation and the batch control mutant proof |
| `model/` | reference model in Python, Murphi models of the lane protocol |
| `constraints/` | SDC of both levels, with the sign-off mode files |
| `flow/` | synthesis settings, the OpenROAD stages of both levels, floorplan, flat timing and targets checks |
| `signoff/` | sign-off configurations, locked limits, bump feed points and the open items |
| `doc/` | specification, interface, design review, model notes |
| `runs/` | runs table, run records and layout pictures |

## Building and testing

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys,
KLayout, Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3, Tcl (`tclsh`), and for `make model` the Debian
package `rumur`. The ASAP7 platform of the flow is used as installed.

The test command, which CI runs on every landing:

    make -j 2 ci

It runs the sign-off tool's lock, design, bench, mutant and coverage checks at both levels, a comparison of the
per-bank latency table (`doc/bank_latency.rst`) with the top-level bench's workload run, a four-state Icarus
simulation in which every control output must be known after the resets, the proof of the batch control mutant that
the bench cannot catch (`make mutant-proof`), the partition's flow through detailed placement and the top's on views
of that placed partition, the floorplan and scan checks of both placed databases, and the early constraint sign-off on
each.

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
partition, 16 grid SRAMs and 2 candidate buffers. On run T11 it wrote every view, the check found 4 partitions, 16 grid
SRAMs and 2 candidate buffers, and the flat timing it hands off passes.
`make partition-pin-table` writes the pin order table (`doc/partition_pins.rst`) from the partition's abstract.

## Not analysed

Sign-off and the project's own checks leave the following out, and the SoC must cover them or accept them.

- Crosstalk and noise. None of the installed timers has signal integrity, so no delay or glitch includes coupling.
- Electromigration. No current-density check runs on signal, clock or supply wires.
- Dynamic drop. Only the static drop at SS is analysed.
- DRC outside the windows that sign-off draws. The rule deck runs on 111 of the top's 551 windows.
- Extraction corners. The kit's extraction rules have one corner, and it serves both SS and FF.
- SRAM timing. The SRAMs have typical-only views, used with a 10% derate.
- The partition's timing inside the top. The top's sign-off and flow time the partitions from their Liberty views.
  Only the flat run uses their netlists and SPEF.

## Open items

`signoff/pending` is empty: nothing fails on release runs R1 and R2 at either level. What is still open:

- Release 1.1. Its candidate R3 fails the top's routing and DRC checks on one M3 corner (144.17, 41.95 um) between
  the held clock trunk's via stack and the net beside it, which the router did not report. The held copies of the
  trunk on M3 and M4 are now grown by M3's corner spacing, and run T13 with that change passed sign-off's routing and
  DRC checks (the rest of sign-off has not run on it). The release still needs one `make signoff` from a clean clone.
- A clean build and sign-off takes 4 h 46 min at 8 threads on run R1's machine and 2 h 5 min on run R2's, over half
  of it the top's detailed route and ECO stage, whose full reroute alone takes 72 minutes (R1) or 32 minutes (R2).
- The margins are small: setup +3.6 ps at SS and hold +1.1 ps at FF at the top, hold +1.0 ps at FF in the partition
  and in the flat run (release 1.0). Candidate R3 reads +11.0 ps of setup and +3.0 ps of hold at FF at the top, and
  +0.8 ps of hold at FF in the flat run.
- Release 1.0 routes the clock nets at the default width and spacing (the trunk's rule stalled the router at run
  T9b). The trunk's wide rule is in the flow since run T12.
- The mutant check leaves one survivor (records of runs T11 and R1). `make mutant-proof` proves that its outputs
  equal the design's from reset, with the engine giving the done pulse.
- The deck's DRC runs on 111 of the top's 551 windows, as sign-off draws them.
