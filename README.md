# Carnlough-TCI

Carnlough-TCI is the occupancy-grid trajectory cost integrator of a driver-assist planning SoC, in ASAP7. Release 1.2
is signed off at 1.0 GHz. Release 1.3, the SoC's faster speed grade at 1066.7 MHz (0.9375 ns), is laid out but not
signed off: its top passes every check of its own, and the partition misses three clock and slew limits (below).
It scores batches of 64 candidate trajectories against an 8-layer 64 x 64 occupancy grid and returns every candidate's
cost and the batch's best feasible candidate. The grid lives in 16 SRAM banks inside four copies of one hardened bank
partition (`tci_part`). The top level (`tci_top`) holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the result merge, two candidate buffers and the AXI4-Lite registers in a spine between the two columns of
partitions.

![Routed top of run R8, release 1.3 at 1.067 GHz](runs/r8_top_routed.png)

Three releases are signed off. Each was built by one `make signoff` on a clean clone of its commit, with `build/` an
empty link, which gave SIGNOFF PASS for `tci_part` and for `tci_top`; `signoff run signoff/NAME.toml --release` then
passed at both levels, and the project's own checks passed: flat timing of the four placed partitions with the top at
SS and FF in both modes, the scan shift simulation, the targets script and the four-state reset check.

| Release | Commit | Release run | Record |
|---|---|---|---|
| 1.2 (current), 1.0 GHz | 193e1f0 | R5 | "R5: release 1.2, the AXI4-Lite error responses as a functional ECO" |
| 1.1, 1.0 GHz | accdd68 | R4 | "R4: release 1.1, one make signoff from a clean checkout" |
| 1.0, 1.0 GHz | 1ffe34c | R1, rebuilt as R2 on a replaced machine | "R1: release 1.0, one make signoff from a clean checkout" |

Release 1.3 is the 1.067 GHz grade. Its layout is run R8 (record "R8: AXI4-Lite reset and BATCH_GRANTS fixes laid out
at 1.067 GHz"), built from commit cb1d089 and signed off with the bench of commit 026e2e5; the commits between them
change the bench, the documents and files outside make, none of them an input of the flow. It is not signed off. The
partition, whose build repeats run R7's, fails sign-off's clock checks on one gated branch (port skew 67.5 ps against
46.9 ps, clock slew 69.4 ps against 60 ps) and one pin's slew (327.4 ps against 320 ps). The top passes every other
check and reads OPEN only because its level check finds the partition not signed off. Both levels meet setup and hold
at every corner in sign-off, and flat timing passes. `tb/pending` lists each miss with its figure.

What release 1.3 changes against 1.2:

- The core clock is 0.9375 ns and `axi_clk` 1.875 ns, the SoC's faster grade (LPDDR5X-8533 divided by eight). The top's
  port budgets keep their share of the period (grid load 483 ps, candidates 394 ps, results 352 ps, AXI4-Lite 882 ps),
  full-rate macro power scales with the clock (4.27 mW a grid SRAM, 2.14 mW a candidate buffer), and every other target
  is unchanged. The design description carries the new periods, so the bench, the gate-level simulations and the power
  workload run at them.
- Cycle behaviour on the workload is release 1.2's. The top's sign-off configuration holds the workload batch at exactly 735 cycles and the identical-candidate batch at exactly 1,054, so a
  batch takes 735 x 0.9375 ns = 689.1 ns (735 ns at 1.0 GHz).
- Both levels are implemented afresh from synthesis, release 1.2's AXI4-Lite error logic included. The functional
  ECO flow of release 1.2, its start build, `[frozen]` table and partition check, is no longer in `make`.
- The partition's port budget is 0.48 ns for every input and output (0.55 ns before), derived again from the top's
  largest share of a crossing at release 1.2 (370.2 ps, `make partition-budget`), so that the partition keeps its own
  part of a crossing and the top takes the whole cut in the period.
- The lane works out its next state for both values of the grant and lets the grant only select, because the grant
  loop through the scheduler limited the first full build at the grade (run R6, -28.6 ps at global route).
  `make lane-proof` proves the lane equal to release 1.2's, output by output and register by register from reset, for
  all eight lanes, with a control that must fail.
- Two faults of the top's RTL are mended. The AXI4-Lite slave's valid, ready and response registers are also reset
  from the `axi_rst_n` pin, so BVALID and RVALID are low from the first edge that samples the reset low, as the AMBA
  AXI4 specification requires of a slave in reset, and a handshake at that edge takes no effect. Before, they stayed
  high for three cycles of the reset, and after a short reset a master could take the response of a transfer that the
  reset ended. BATCH_GRANTS is cleared at the batch start instead of eleven cycles later, so it no longer shows the
  previous batch's total while the next batch runs. Each reset's minimum length is three cycles of its own clock.
- The top-level bench has tests of both fixes, of each reset at its three-cycle minimum with traffic from the first
  cycle after the release, of the scheduler's pointer through an idle bank, and of the grid valid flag after a
  one-beat frame. Its workload and identical tests read each batch's grant total before the next batch starts.
- The flow spends LVT before SLVT under a budget of 30% LVT and 8% SLVT at each level, which `make targets` checks,
  repairs with larger setup margins (40 ps at placement, 25 ps after the tree, 15 ps on global route), keeps a setup
  margin in every hold repair, gives `scan_en` ten core cycles in the partition's flow as in the top's, drives each
  partition's clock pin from a BUFx12f and reports the port registers' clock arrival against a 40 ps bound, below
  sign-off's 46.9 ps.

On run R8 both levels meet setup and hold at every corner in sign-off: the top +15.1 ps of setup at SS (release 1.2:
+10.1) and +2.4 ps of hold at FF (+2.9), the partition +17.0 ps and +5.1 ps (+16.3 and +1.0), and the flat run +15.1 ps
and +3.0 ps (+10.1 and +0.6), with 9.7% LVT and 1.1% SLVT at the top and 7.0% and 0.2% in the partition. The top's clk
port skew is 38.8 ps against 46.9 ps (39.4 ps in release 1.2) and its register clock slew 59.6 ps against 60 ps. The
bench holds both batches at their exact cycle counts. Two causes keep the partition from sign-off (records of R7 and
R8):

- Bank 3's gated select-word branch reaches 69.4 ps of clock slew at TT (limit 60) and puts the last register of scan
  chain 1, a port register, 67.5 ps after the port registers' mean (limit 46.9). The partition's tree repair holds
  neither.
- One partition pin reads 327.4 ps of slew at SS against 320 ps.

Run R7, the first build at the grade, also failed at the top, where four nets of the clock balance took the names of
delay buffers and the final netlist did not read. The balance's nets have names of their own since then, and the final
stage stops on a shared name; run R8 has none.

What release 1.2 changes against 1.1:

- The AXI4-Lite slave answers a read of an undefined word with SLVERR and zero data, and a write to an undefined or
  read-only word with SLVERR, changing nothing. Every other access behaves as in release 1.1 and completes with
  OKAY. The interface description gives the register map's kinds.
- The change goes into release 1.1's finished layout as a functional ECO, not a new implementation. `make` builds
  release 1.1 from its own commit (accdd68) by that commit's flow at 8 threads, in `build/start/tree`, and takes its
  routed top as the start. It then synthesises the new RTL, copies the fan-in cones of the two added registers
  (`u_axi_regs/write_error` and `read_error`) and of the two response outputs that they drive into the routed top,
  removes the two tie cells that held those outputs low, places the new cells without moving any other, hangs the
  registers on a free `axi_clk` leaf and puts them into scan chain 0, reroutes only the nets whose pins changed with
  the clock trunk held on its rule, mends hold at the patch's own endpoints on the extraction, and writes the final
  database, netlist, SPEF and GDS (stages `7_*` in `flow/eco.mk` of commit 193e1f0). Release 1.3 implements the
  same RTL from synthesis and no longer needs the ECO, so its make file and scripts are kept unchanged in
  `eco/release_1_2/`, outside the build and CI. They run at commit 193e1f0, where they are `flow/eco.mk` and
  `flow/scripts/eco_*.tcl`.
- Sign-off of the top compares the final layout with the start (`[frozen]` in `signoff/tci_top.toml`): ports, pins,
  pin order, outline, the clock tree and the placement of every start cell are kept, with the two registers and the
  two tie cells named as exceptions. Its equivalence check proves the final netlist against the new RTL's netlist.
- The partition is release 1.1's. Its folder is linked from the start's build, and `make part-release-check` (run by
  `make signoff`) checks that the partition's RTL, constraints and flow scripts equal release 1.1's and that its
  netlist, DEF, SPEF, GDS, LEF and Liberty at SS, TT and FF are the files that the start built.

On release run R5 the start came out byte-equal to release 1.1's (the DEF and netlist of both levels equal run R4's),
and sign-off's comparison of the final top with it counted 38 cells added (the two registers, 35 gates and one hold
delay cell), 2 removed (the tie cells), 0 resized, 0 moved and 79 nets rerouted. The routed wire grew by 264.9 um
(+0.08%, to 331,712.7 um). The ECO's stages, from the new synthesis to the final files, took 29.1 min against
89.9 min for the start's top from synthesis to its final files, in the same run at 8 threads. Every margin of release
1.1 holds: top setup +10.1 ps at SS (1.1: +10.1), top hold +2.9 ps at FF (+2.7), +20.7 ps at SS (+20.5) and +11.4 ps
at TT (+11.3), flat hold +0.6 ps at FF (+0.6) and clk port skew 39.4 ps (39.5). The record of R5 gives the rest,
and [runs/r5_eco_patch.png](runs/r5_eco_patch.png) shows the patch's corner of the spine with its new cells in green.

Release 1.2 did not implement its new RTL from synthesis; release 1.3 does.

What release 1.1 changes against 1.0:

- The clock trunk is routed alone, in a stage of its own before global route, on M6 and M7 at 0.16 um width and
  0.072 um spacing, and held as fixed shapes (with M3 and M4 copies grown by M3's corner spacing at its via stacks)
  while every other net is routed. The balance on global route uses the trunk's extracted parasitics. Release 1.0
  routed every clock net at the default rule.
- After the ECO stage's reroute, a swap stage changes threshold voltage or drive flavour in place, cell by cell, on
  the extracted database, for setup, hold and slew. The ECO stages count the port budgets from the routed clock
  arrival.
- `make handoff` writes a Liberty model of `tci_top` at SS, TT and FF from the routed top, with the partitions' views
  inside, and checks it against the flat run (`make top-model-check`), with a negative control that must fail.
- `make mutant-proof` proves, in CI, that the one surviving mutant of the batch control gives the same outputs as the
  design from reset.
- What sign-off does not analyse is listed in one place, below and in the integration notes.

Release 1.1 leaves the partition as it was: its netlist, layout and figures are those of release 1.0. Its top reads
+10.1 ps of setup at SS (1.0: +3.6 ps) and +2.7 ps of hold at FF (1.0: +1.1 ps). Two figures moved the other way and
still meet their limits: hold at FF in the flat run is +0.6 ps (1.0: +1.0 ps) and the clk port skew 39.5 ps (1.0:
30.6 ps); the record of R4 gives the cause of each.

Every release is rebuilt the same way: clone the repository with its history, check out the release's commit
(`git checkout 026e2e5` for release 1.3 as laid out by run R8, `git checkout 193e1f0` for 1.2, `git checkout accdd68` for 1.1, `git checkout 1ffe34c`
for 1.0), link `build/` to an empty folder, and run

    make signoff THREADS=8 SIGNOFF_CORES=10
    signoff run signoff/tci_part.toml --release --out build/signoff/release_tci_part
    signoff run signoff/tci_top.toml --release --out build/signoff/release_tci_top
    make handoff

Sign-off's lock check compares the project with the locked limits that it finds beside the clone, and these now hold
the 1.067 GHz grade. Releases 1.2, 1.1 and 1.0 keep their own 1.0 GHz limits in their commits, so rebuild them in a
clone with no locked limits beside it, where the lock check has nothing to compare. Beside the new limits their lock
check fails by design (release 1.2's names its two limit files as changed), and every other check must pass.
For release 1.2 the first command also builds release 1.1 from its commit as the start, so the clone needs commit
accdd68, and `build/` must stay at its default place, since the start's stamps name its files by path. The flow's
results repeat exactly only at a fixed thread count; every release was built at 8 threads, and release 1.2's make
builds its start at 8 threads whatever THREADS says. Release 1.0's commit predates the top's Liberty model, so its
`make handoff` writes no model.

The partition is routed to GDS on its frozen outline. The top has the candidate buffers side by side at the north end
of the spine, a designed clock trunk with balanced regions, a supply grid fed from M9 straps over the bumps, the
partitions' scan chains threaded in the RTL and registered port handshakes. Its ECO stage removes balance delay
buffers ahead of clock branches that come out late on the routed wires, repairs slew, setup and hold, and routes the
whole top again (record "T11: the ECO stage on the routed top").

## Targets and measured figures

The table gives release 1.3 at 1.067 GHz (0.9375 ns) as laid out by run R8, which is not signed off. Release 1.2, the
signed-off release at 1.0 GHz, has its figures in the record of R5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Batch of 64 candidates of 64 cells, 8 lanes, sustained workload | 1,000 cycles | 735 cycles, 689.1 ns | bench run `test=workload`, RTL and netlists, run R8 |
| 64 identical candidates (no limit) | | 1,054 cycles | bench run `test=identical`, run R8 |
| Grant-to-cost latency, every bank | 12 cycles | 11 cycles at all 16 banks, spread 0, ports and registers alike | bench run `test=workload`, table in `doc/bank_latency.rst`, `make bank-latency-check` on run R8 |
| Partition setup at SS, extracted | 0 ps | +17.0 ps | runs R7 and R8, sign-off `slack` |
| Partition hold at SS / TT / FF, extracted | 0 ps | +22.9 / +16.6 / +5.1 ps | runs R7 and R8, sign-off `slack` |
| Top setup at SS, extracted | 0 ps | +15.1 ps in func (a lane's `head_valid` through the grant loop to another lane's `next_select`) | run R8, sign-off `slack` |
| Top hold at SS / TT / FF, extracted | 0 ps | +8.1 / +5.3 / +2.4 ps (`cand_data[32]` into the candidate port register at FF) | run R8, sign-off `slack` |
| Top global route overflow | 0 | 0 on M2 to M7 | run R8 |
| Top detailed routing | 0 markers | 0 after detailed routing and after the ECO stage's reroute, trunk held on its rule | run R8, sign-off `routing` |
| Max slew | 320 ps | top 314.4 ps at SS; partition 327.4 ps at one pin, not met | run R8, sign-off `electrical` |
| Clock: port skew / register clock slew at TT | 46.9 ps / 60 ps | top 38.8 ps at SS / 59.6 ps; partition 67.5 ps / 69.4 ps on bank 3's gated select-word branch, not met | run R8, sign-off `clocks` |
| Partition utilization | 56% | 58.9% routed | run R8, `make targets` |
| Partition outline | near-square, fixed at freeze | 100.062 x 91.80 um die | run P3 |
| Channels between partitions | 10 um | 2.28 um in both columns; die 288.252 x 188.190 um, spine 85.968 um since run T8 | run R8, `make targets` |
| SLVT share | 32% | 0.2% partition (36 of 16,080 cells), 1.1% top (485 of 45,661 cells) | run R8, `make targets` |
| Layers | partition M1 to M6, top to M7 | partition signal shapes on M6 or below; top signal shapes M7 or below, M8 and M9 supply only | run R8, `make targets`, sign-off `routing` |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.43% on VDD and 0.38% on VSS; top 1.42% on VDD and 0.98% on VSS at SS with the workload's 137.9 mW | run R8, sign-off `ir` |
| DRC, LVS, antennas | no error class beyond a stock block's | clean at both levels, the top on the deck's 111 windows, and LVS passes (the kit has no antenna rules) | run R8, sign-off `drc`, `lvs` |
| Flat timing of all four partitions with the top | 0 ps | met: setup +15.1 ps at SS, hold +3.0 ps at FF, in func and shift | run R8, `make flat-timing` |
| Scan chains | every flop on a chain, shift clean | partition 8 chains of 173 to 177 flops; top 12,903 scan flops all on a chain, 8 chains of 1,598 to 1,615 flops through all four partitions, every chain passes on the routed netlists | run R8, `make scan-shift` |

The throughput target holds for the sustained workload of the reference model description. Batches whose cells crowd
onto a few banks take longer, for example 64 copies of one candidate.

All timing that touches the SRAMs rests on their typical-only views with a 10% derate, and the partition's timing at
the top rests on its abstract views, so those figures are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level and partition testbenches, the overwrite models of both SRAMs, and the open items (`tb/pending`) |
| `tests/` | workload candidates (`cases/`), the four-state reset check, the scan shift simulation and the batch control mutant proof |
| `model/` | reference model in Python, Murphi models of the lane protocol |
| `constraints/` | SDC of both levels, with the sign-off mode files |
| `flow/` | synthesis settings, the OpenROAD stages of both levels, floorplan, flat timing and targets checks |
| `signoff/` | sign-off configurations, locked limits and bump feed points |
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

`make` builds both levels from synthesis to GDS with the hand-off views: the partition's LEF abstract and Liberty at
SS, TT and FF (`build/tci_part/views`), and each level's GDS, DEF, netlist, SPEF and SDC (`build/LEVEL/final`).
`make signoff` builds the same and then runs the full sign-off of both levels, the flat timing (`make flat-timing`),
the scan shift simulation (`make scan-shift`), the targets that sign-off does not measure (`make targets`) and the
four-state reset check. `make part-trial` and `make top-trial` report the placed levels' worst endpoint groups, their
endpoints under 0, 30 and 60 ps and their threshold-voltage shares, before and after placement repair.
`make partition-budget` measures the top's share of every partition crossing on the flat netlists against the
partition's 0.48 ns budget. `make bank-latency` runs
the top-level bench and writes the latency table from its workload run, and
`make bank-latency-check` holds the committed table against the last CI run's log. `make top-early-ir` runs the drop
of the top's grid on the partition abstracts before placement, and `make top-routed-picture` draws the routed top. A
stage is rebuilt when the content of its inputs changes. `build/` may be a link to a folder elsewhere.

`make handoff` gathers what chip integration receives into `build/handoff/`: for each level its GDS, netlist, SPEF
(one extraction, given under an SS and an FF name), LEF abstract, the constraints of both modes written by OpenSTA so
that they stand alone, and the static drop report with its worst node; for the partition also its Liberty at SS, TT
and FF and its pin order table; for the top a Liberty model at SS, TT and FF, written from the routed top with the
partitions' views inside; and the flat timing reports. It checks that the top GDS holds four placements of the
partition, 16 grid SRAMs and 2 candidate buffers, and `make top-model-check` compares each port group's worst setup
and hold slack on the model with the flat run at SS, TT and FF (within -8/+10 ps at SS, -6/+7 at TT and -5/+6 at FF,
wider for the scan group, as the integration notes explain), then raises the worst grid input's setup by 20 ps and
must see the comparison fail. On release run R5 it wrote every view, the GDS check found 4 partitions, 16 grid SRAMs
and 2 candidate buffers, the model check passed 33 of 33 rows (the model within -1.3 to +6.7 ps of the flat slack
outside the scan group) and the raised model failed (-14.3 ps against -8).
`make partition-pin-table` writes the pin order table (`doc/partition_pins.rst`) from the partition's abstract.

## Not analysed

Sign-off and the project's own checks leave the following out, and the SoC must cover them or accept them.

- Crosstalk and noise. None of the installed timers has signal integrity, so no delay or glitch includes coupling.
- Electromigration. No current-density check runs on signal, clock or supply wires.
- Dynamic drop. Only the static drop at SS is analysed, so the step in current when a batch starts after idle is not.
- DRC outside the windows that sign-off draws. The rule deck runs on 111 of the top's 551 windows and on 36 of the
  partition's 110. The SRAMs have no layout in the kit and are checked as their LEF pins only.
- Device-level LVS. The kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts
  no device. At the top the partitions are traced to their pins (the partition's own run traces inside it), and the
  SRAMs are taken as their LEF pins.
- The trunk's spacing rule. Sign-off's routing check holds the two trunk nets to the LEF's spacing, not to their
  rule's 0.072 um; the router kept the rule, and no check reads it back.
- Extraction corners. The kit's extraction rules have one corner, and it serves both SS and FF.
- SRAM timing and power. The SRAMs have typical-only views, used with a 10% derate, and their power is the
  specification's figure, not a view's.
- The partition's timing inside the top. The top's sign-off and flow time the partitions from their Liberty views.
  Only the flat run uses their netlists and SPEF.
- Glitch power. The activity comes from a simulation without cell delays.
- The power and drop of the spine on its own outline, and power at any corner but SS.
- A phase offset between `clk` and `axi_clk` at the pins.
- Orientations of the block other than R0.

## Open items

`tb/pending` lists what fails on run R8: the partition's clock slew, port skew and one pin's slew, and the top's level
check, which reads the partition as not signed off. Nothing failed on release runs R1, R2, R4 and R5. What is still
open:

- Release 1.3 is not signed off (above). The partition's misses and their cause are in the records of R7 and R8; its
  tree repair must hold clock slew and the port registers' spread on bank 3's gated branch, and its slew repair the
  one pin.
- The top's margins at the grade are thin in two places: its register clock slew is 59.6 ps against 60 ps, at the grid
  loader's `held_last` register, and its hold at FF +2.4 ps, on the candidate port register.
- The top's largest share of a partition crossing is 475.9 ps against the partition's 480 ps budget (grid writes
  into `u_part_sw`, `make partition-budget` on run R8), against 370.2 ps at release 1.2. The flat timing meets, and
  the cause of the growth was not analysed.
- The top's control draw of mutants catches 19 of 20. The survivor, batch control's cycle counter running outside a
  batch, changes no output, which `make mutant-proof` proves.
- The bench tests each core reset at its minimum length with traffic offered in the first cycle after the release, but
  not a handshake in the release cycle itself, which the core ports lose with the reset state as the specification
  says, nor a core reset across the weight copy.
- The margins are small in release 1.2. There hold at FF has +0.6 ps to spare in the flat run and +1.0 ps in the partition,
  and +2.9 ps at the top; setup at SS has +10.1 ps at the top. The flat run's worst hold path is a scan shift path
  inside a partition, and it lost 0.4 ps against release 1.0 to the slew at the partition's clock pin, which a
  BUFx4 delay buffer drives at 25 ps since release 1.1 (record of R4). A stronger buffer there is not in the flow,
  and a functional ECO that keeps release 1.1's clock tree cannot add one.
- In release 1.2 the clk port skew is 39.4 ps against a limit of 50 ps (30.6 ps in release 1.0), set by the grid loader's gated
  held-data subtree (record of R4).
- A clean build and sign-off of release 1.2 takes 2 h 57 min at 8 threads (run R5, with other runs on the machine for
  its first hour), most of it the build of release 1.1 as the start; the ECO's own stages take 29 minutes, and each
  of its two incremental routes 10 to 15 of them, since the detailed router reads the whole die.
- In release 1.2 the mutant check's default draw puts no mutant in the new response logic; the record of R5 gives the other draws and the faulty copies that the bench was run on. The one survivor is
  release 1.1's, and `make mutant-proof` proves that its outputs equal the design's from reset.
- The deck's DRC runs on 111 of the top's 551 windows, as sign-off draws them.
