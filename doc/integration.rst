Carnlough-TCI integration
=========================

``tci_top`` is placed in the SoC as one hard block. It contains the four bank partitions ``tci_part`` in two columns,
the spine between them and the two candidate buffers at the north end of the spine. ``make handoff`` gathers what
integration receives into ``build/handoff``:

- ``tci_part``: LEF abstract, Liberty views at SS, TT and FF, netlist, SPEF, GDS, the constraints of each mode, the pin
  order table and the static drop report.
- ``tci_top``: netlist, SPEF, GDS with the four partitions and all 18 SRAMs merged (checked by a KLayout script for
  four placements of ``tci_part``, 16 grid SRAMs and 2 candidate buffers), LEF abstract, Liberty model at SS, TT and
  FF with its check against the flat run, the constraints of each mode and the static drop report.
- ``flat_timing``: the flat timing of the top with all four placed partitions at SS and FF in both modes: a summary,
  the partition boundary slacks, the clock arrival at the crossing registers and by level, and the worst paths.

The kit's extraction rules have one corner, so the SPEF is one file, given under an SS and an FF name. The constraints
of each mode are written by OpenSTA from the routed database with the committed mode file read: they stand alone,
with the port budgets as delays against a named register clock pin at the registers' mean arrival (SS), in place of
the committed files' call to the sign-off's helper. OpenSTA writes the 5% derates as one setting for every kind of
delay, and the written files have not been compared with the committed ones path by path.

The top's Liberty model is written by OpenSTA from the routed top with the partitions' views inside, one corner a
session, without a driving cell, derates or uncertainty, so the SoC applies its own. OpenSTA derates delay arcs only,
so the model's setup and hold values already hold the top's 5% on-chip variation, measured path by path, and the SoC
should derate only its clock-to-output arcs. Each output has one clock-to-output delay an edge, the late one, so a
hold check at an output reads optimistic (by 33 ps at ``scan_out[0]`` at SS). The scan inputs enter the partitions
directly, and the partition views' setup values hold no derate, so the model reads up to 16 ps more setup slack there
at SS than the flat run. ``make top-model-check``, which the hand-off runs, times the model with the flat run's
constraints and compares the worst setup and hold slack of each port group with the flat run at SS, TT and FF. The
model must lie within 8 ps below and 10 ps above the flat slack at SS (6 and 7 at TT, 5 and 6 at FF), with wider
allowances for the two scan limits above, and a model with 20 ps more setup on the worst grid input must fail.

Release 1.3 moves the block to the SoC's faster speed grade, a core clock of 1066.7 MHz (0.9375 ns). Its ports,
clocks, budgets and limits are the ones below. Both of its levels are implemented afresh from synthesis with release
1.2's RTL and cycle behaviour, on the same outline and floorplan, and it has not yet been signed off or handed off.

Release 1.2 (commit 193e1f0) is the last one handed off: one ``make signoff`` on a clean clone gave SIGNOFF PASS at both
levels, the release bars of sign-off passed at both, and so did the flat timing, the scan shift simulation, the
targets script, the four-state reset check, the check that the partition is release 1.1's and ``make handoff`` with
its model check (run R5). Its top is release 1.1's routed top with the AXI4-Lite error responses added by a
functional ECO: 38 cells added and 2 tie cells removed, no other cell moved or resized, and the clock tree and pins
kept, as sign-off's comparison with the start shows. Its partition and every file of it are release 1.1's. Release
1.1 (commit accdd68, run R4) and release 1.0 (commit 1ffe34c, run R1) stay buildable from their commits. A clone of
an earlier release is rebuilt with no locked limit files beside it, because the locked limits now hold the faster
grade and an earlier release's lock check fails beside them by design, while every other check must pass. Figures
below that name R4 hold for release 1.2 too, since the ECO left the top's clock, supply and floorplan as they were,
except where R5 gives another. Every figure below names its run, and (est.) marks an estimate. Every timing, clock
arrival, power and drop figure below comes from a run at 1.0 GHz and is not the faster grade's.

Outline and placement
---------------------

==============================  ==============================================  =====
Figure                          Value                                           Run
==============================  ==============================================  =====
``tci_top`` die                 288.252 x 188.190 um (54,246 um2)               T8
``tci_top`` core                inset 1.08 um from the die edge on every side   T8
``tci_part`` die                100.062 x 91.80 um (9,185.7 um2), frozen        P3
spine                           85.968 um wide                                  T8
channel between partitions      2.28 um in each column, no rows                 T8
candidate buffers               y = 139.056 to 185.856 um                       T8
==============================  ==============================================  =====

The partitions ``u_part_nw`` and ``u_part_sw`` are placed in R0 in the west column, and ``u_part_ne`` and
``u_part_se`` mirrored (MY) in the east column, so that each partition's pins face the spine. The west candidate
buffer is MY and the east one R0, their pin edges facing across an 8.64 um channel. Every partition and buffer carries
a keep-out of 1.08 um. These placements are fixed inside the block.

The block was implemented and analysed in R0 only. MY keeps the grid port on the north edge and each bump over a strap
of its own net, because the bump columns are symmetric about the die's vertical centre line, but it has not been run. MX
and R180 put the grid port on the south edge and the VDD bump rows where the VSS rows were, so they are not allowed.

Signal wires use M1 to M7 and the supply grid covers the whole die on M7, M8 and M9, so no SoC route may cross the
block on any layer up to M9. Pins are 0.2 um long at the die edge and lie only across the spine, between the partition
columns and 1 um in from them. The north edge holds the 131 grid pins, all on M5. The south edge holds 324 pins,
alternating between M5 and M3, in this order from west to east: AXI4-Lite with ``axi_clk`` and ``axi_rst_n``, then
``clk``, ``rst_n`` and scan, then the candidate port and then the result port.

Ports and budgets
-----------------

Every budget is the maximum delay outside the block, from the SoC's launching edge to an input pin or from an output
pin to the SoC's capturing edge, with a minimum of 0. Each budget applies to both directions of its interface, in both
the functional and the shift mode. Inputs are timed with a BUFx2_ASAP7_75t_R driver and outputs with a 5 fF load.

=============  ================================================  ====  =====  ========  ===========
Interface      Ports                                             Pins  Edge   Clock     Budget (ns)
=============  ================================================  ====  =====  ========  ===========
grid load      ``grid_valid``, ``grid_ready``, ``grid_last``,    131   north  clk       0.483
               ``grid_data[127:0]``
candidates     ``cand_valid``, ``cand_ready``, ``cand_last``,    131   south  clk       0.394
               ``cand_data[127:0]``
results        ``res_valid``, ``res_ready``, ``res_data[63:0]``  66    south  clk       0.352
AXI4-Lite      ``s_axi_*``                                       106   south  axi_clk   0.882
clocks         ``clk``, ``axi_clk``                              2     south
core reset     ``rst_n``                                         1     south  clk       0.469
AXI reset      ``axi_rst_n``                                     1     south  axi_clk   0.882
scan           ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  17    south  clk       0.469
=============  ================================================  ====  =====  ========  ===========

Every functional port and both resets are met by a register beside the pin. The 1.0 GHz budgets were not met at run T7,
where setup missed by 61.0 ps from ``grid_last`` to the ``grid_ready`` register and by 90.5 ps at ``scan_out[6]``.
Run T8 has no port timing on extracted parasitics yet.

The AXI4-Lite slave answers a wrong address with SLVERR, so software can tell it from a right one. Every word that the register table lists is defined. ERROR, COMMIT, EGO and LAYER[0] to LAYER[7] are writable. ID,
STATUS, BATCH_COUNT, BATCH_CYCLES, BATCH_GRANTS and LATENCY[0] to LATENCY[15] are read-only. Every other word from
0x000 to 0xFFC is undefined: 0x014 to 0x01C, 0x04C to 0x07C and 0x0C0 to 0xFFC. A read of a defined word and a write
to a writable word complete with OKAY. A read of an undefined word completes with SLVERR and zero data. A write to an
undefined or read-only word completes with SLVERR and changes no register and no output.
Release 1.1 completed every access with OKAY, so a driver written for it that checks the response sees SLVERR only
where it used an address that the register table does not give or wrote a read-only word.

Clocks
------

=============  ==========  ===========  ========================================================
Clock          Functional  Shift        Relation
=============  ==========  ===========  ========================================================
``clk``        0.9375 ns   10 ns        core clock, for every port but AXI4-Lite and its reset
``axi_clk``    1.875 ns    10 ns        ``clk`` divided by two outside the block, in phase
=============  ==========  ===========  ========================================================

The two clocks are related and there is no asynchronous clock. ``axi_clk`` must reach its pin with its rising edges
coinciding with every second rising edge of ``clk`` at the ``clk`` pin. The block balances its ``axi_clk`` tree to its
``clk`` tree at the crossing registers and times every crossing in one ``clk`` period, with no synchronizer, so a
phase offset between the two pins comes straight off those paths. No run has analysed an offset. Uncertainty is 28 ps
for setup and 8 ps for hold, with 5% on-chip variation.

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. The SoC's registers
on the other end of each port are therefore taken to be clocked at the block's mean register arrival, the insertion
delay below, and any difference comes off the budget. Sign-off allows a register on a port path to stand up to 5% of
its clock's period from that mean, which is 46.9 ps for ``clk``. The clock balance holds them within 40 ps.

=============================================  ======================  ===============================
Clock arrival at SS                            Value                   Run
=============================================  ======================  ===============================
partition registers after the partition's pin  281.9 ps, mean          P4, routed view
``clk`` port registers after ``clk``           468.8 ps, mean          R5, sign-off, extracted
``axi_clk`` port registers after ``axi_clk``   451.2 ps, mean          R5, sign-off, extracted
``clk`` port register skew                     39.4 ps (limit 50)      R5, sign-off, extracted
``axi_clk`` port register skew                 19.4 ps (limit 100)     R5, sign-off, extracted
=============================================  ======================  ===============================

These arrivals are release 1.2's at 1.0 GHz, and the skew limits in brackets are that grade's.

The clock balance aims every top register at the partitions' mean pin arrival plus their own 281.9 ps, and the ECO
stage removes delay buffers ahead of branches that come out late on the routed wires (run T11). At TT the ``clk``
port registers' mean is 333.2 ps and at FF 255.1 ps (run R4). The ``clk`` skew was 30.6 ps in release 1.0; in 1.1 the
latest port register is the same, the grid loader's ``held_data[59]``, on a gated subtree whose gate the balance now
reaches 8 ps later (record of R4). Release 1.2's ECO hangs its two new registers on a free ``axi_clk`` leaf and
leaves the tree otherwise as it was (run R5).

Resets
------

=============  =======  ==========  ==========================================  ===========  =================================
Reset          Clock    Polarity    Minimum length                              Budget (ns)  Readies after release
=============  =======  ==========  ==========================================  ===========  =================================
``rst_n``      clk      active low  low at three consecutive ``clk`` edges      0.469        low for 3 more ``clk`` cycles
``axi_rst_n``  axi_clk  active low  low at three consecutive ``axi_clk`` edges  0.882        low for 3 more ``axi_clk`` cycles
=============  =======  ==========  ==========================================  ===========  =================================

Both resets are synchronous and reach every leaf of their domain three registers after the pin. On the core ports a
handshake that completes in those three cycles is lost with the reset state. The AXI4-Lite slave also takes
``axi_rst_n`` at the pin, so ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the first edge that samples it low, and a
handshake at that edge takes no effect and is not answered. After a reset of the minimum length a sender may raise
valid in the first cycle after release. A core reset alone abandons the batch and the grid, empties both candidate
buffers, clears the framing errors, the batch count and the latency monitors, and drops any result beat not yet
accepted. The AXI4-Lite registers keep their values. An AXI reset alone returns the staging and committed registers
and the weight-set sequence bit to their reset values and ends an AXI transaction in progress without a response,
while a running batch finishes with the weights that it copied at its start.

Scan
----

There are eight chains. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz, in phase. Chain ``k`` starts
at ``scan_in[k]``, runs through chain ``k`` of each partition in turn and then through the top's own flip-flops, and
ends at ``scan_out[k]``.

=====  ===================================================  ====================  ====
Order  Segment of chain ``k``                               Flip-flops            Run
=====  ===================================================  ====================  ====
1      chain ``k`` of ``u_part_nw``                         173 to 177            P4
2      chain ``k`` of ``u_part_sw``                         173 to 177            P4
3      chain ``k`` of ``u_part_se``                         173 to 177            P4
4      chain ``k`` of ``u_part_ne``                         173 to 177            P4
5      top ``clk`` flip-flops of spine column ``k``,        886 to 890            T7
       north to south
6      chain 0 only: lockup latch, then the ``axi_clk``     counted in row 5      T7
       flip-flops
=====  ===================================================  ====================  ====

A whole chain therefore held between 1,578 and 1,598 flip-flops (4 x 173 + 886 and 4 x 177 + 890) at run T7, whose flow
stitched the partitions into the chains itself. Run T8 stitches the top's flip-flops after the partitions, in the order
above, with chain 0 taking as many fewer ``clk`` flip-flops as it has ``axi_clk`` ones, so that the top's parts differ
by at most one. At runs R1 and R4 the chains hold 1,598 to 1,615 flip-flops, 12,901 scan flip-flops in all. Release 1.2 puts its two
new response registers into chain 0 among the ``axi_clk`` flip-flops, ahead of ``s_axi_rvalid``, so at run R5 the
chains hold 1,598 to 1,617 flip-flops, 12,903 in all, and the scan shift simulation passes every chain on the routed
netlists. The lockup latch
``scan_lockup_clk_to_axi`` is clocked by ``clk`` and open while ``clk`` is low, so the first ``axi_clk`` flip-flop sees
a new bit only half a cycle after the ``clk`` edge, which covers the skew between the two trees.

Supply
------

The block has one supply domain, VDD and VSS at 0.63 V at SS. Its supply pins are its M9 straps, 2.0 um wide, with a
strap of each net every 12.5 um running north to south. Below them, M8 straps of the same width and pitch run east to
west, and M7 straps of 0.544 um every 10.8 um join the partitions' M6 supply pins. The partitions' own straps are on
M5 and M6 at 5.4 um.

The drop figures assume a 6 x 4 array of 50 um bump tiles centred on the die, so the bump pitch is 50 um for each net
in both directions. Each tile has a VDD and a VSS bump on its north-south centre line, 25 um apart, and each bump is
taken as a 16 um pad feeding the straps of its net under it every 4 um. In die coordinates of run T8 the bumps are at
x = 19.126 + 50i um (i = 0 to 5), VDD at y = 6.595 + 50j um and VSS at y = 31.595 + 50j um (j = 0 to 3). The feed
points are listed in ``signoff/tci_top_bumps.toml``, which ``make bumps`` writes from the top's grid. The array is
300 x 200 um, so the pads of the southern VDD row and the northern VSS row reach past the die edge, and their feed
points outside it are left out.

Static drop is limited to 3% of the 0.63 V supply per rail, measured from the bumps to the cells. The block's two
levels share it, because their drops add. The shares are the same at both grades, and the measured figures below are
release 1.2's at 1.0 GHz.

=============================  =====  ==========  =================================================  ==========
Level                          Share  Limit (mV)  Measured (VDD / VSS)                               Run
=============================  =====  ==========  =================================================  ==========
``tci_part`` grid              0.5%   3.15        0.38% / 0.37% (2.40 mV / 2.33 mV)                  P4, R4
``tci_top`` grid above the     2.5%   15.75       1.28% / 0.92% (8.04 mV / 5.81 mV)                  R4, R5
partition pins
total                          3%     18.9        1.66% / 1.29% (sum of both levels' worst)          R4, R5
=============================  =====  ==========  =================================================  ==========

Drop ahead of the bumps, in the package and the SoC's own supply, is outside this budget.

Power
-----

Power is the sign-off's figure at SS (0.63 V, 100 C) with extracted parasitics. Its activity comes from the testbench's
sustained workload run (``test=workload``, back-to-back batches of 64 candidates of 64 cells), simulated on the final
netlist at the SDC's clock period. Glitches are not counted. The top counts each partition at the power of the
partition's own run, not at its activity inside the top. The SRAMs' power is the specification's full-rate figure
rather than a view's, 4.27 mW for each grid SRAM and 2.14 mW for each candidate buffer at the faster grade. The runs
in the table below were made at 1.0 GHz and counted 4 mW and 2 mW.

=========================  ===========  ===========  ============  ===========  =========================
Part                       Power (mW)   Of it SRAMs  Area (um2)    W/cm2        Runs
=========================  ===========  ===========  ============  ===========  =========================
``tci_part``               28.29        16.0         9,185.7       308          power P5, outline P3
spine                      16.28        4.0          17,503        93           R4 and P5
``tci_top``, whole die     129.44       68.0         54,246        239          R4, R5
=========================  ===========  ===========  ============  ===========  =========================

The partition's density is its 28.29 mW over its die area, 28.29e-3 W / 9,185.7e-8 cm2 = 308 W/cm2. Its logic alone,
12.29 mW over the 3,567.8 um2 beside the four SRAM footprints (4 x 16.72 x 84.0 um), comes to 344 W/cm2. The top's power is from run R4's sign-off, which counts each partition at
its own run's 28.29 mW. The spine's power is therefore 129.44 - 4 x 28.29 = 16.28 mW, and its area is the die less
the four partition outlines, 54,246 - 4 x 9,185.7 = 17,503 um2, for 93 W/cm2.

The article on thermal effects in CMOS VLSI circuits (its copy carries no title line; section 1, Introduction) gives 10 to 15 W/cm2 as the heat flux of the microprocessors of its time, already at the limit of air
cooling. The partitions run at 20 to 30 times that, the spine at 6 to 9 times and the whole block at 16 to 24 times.
That figure is a whole-die average, while the block covers 0.054 mm2 of an SoC (run T8). The document *Chip Thermal
Management, Hotspot Spreading, and Cooling Architectures* (section 2, Silicon conduction and hotspot spreading) notes
that a small source does not conduct through the whole die's area, that sources at an edge or a corner spread worse and
that nearby sources couple. Its section 6, Heat spreaders, vapor chambers, and air cooling, sizes spreaders for the
local heat flux rather than the total power. The block should therefore enter the SoC's power map at its own density,
and is best placed away from the die edge and from other dense blocks. Section 2 of the article, Full-Chip Temperature
Calculation, gives the mean chip temperature as ambient plus power density times an area-normalised thermal resistance.
That resistance belongs to the SoC's package, so no temperature is given here.

Section 3.4 of the same article, Effect on P/G Integrity, separates the static drop that a block's own current causes on
its way from the supply pins from the transient drop caused by switching elsewhere, and notes that logic farthest from
the pins sees the most drop and that track resistance rises with temperature. The early drop runs of the top's grid showed the
effect of distance: with bump columns a quarter tile from each tile's edge, the east partitions had two columns over
them against the west's three and dropped 12 mV more, which the symmetric columns removed. The block's sign-off analyses
only the static drop, at SS, with the kit's layer resistances. The transient drop, such as the step in current when a
batch starts after idle and the gated registers begin to clock, is for the SoC to analyse.

Estimates and open figures
--------------------------

These figures are estimates, because they rest on views or on unextracted parasitics:

- Every setup and hold figure that passes through an SRAM, at both levels and in the flat timing (runs P4, P5, T8,
  and T11), uses the SRAMs' typical-only views with a 10% derate.
- The SRAMs' power, 16 of the partition's 28.29 mW and 68 of the top's 129.44 mW, is the specification's figure at
  1.0 GHz.
- The top's sign-off timing (runs T11 and R4) and the flow's timing of every top run use the partition's Liberty
  views, and the top's power (129.44 mW at run R4) takes each partition from its own run.
- The early drop of run T8 uses the partition's LEF abstract, with its supply pins in pieces of at most 5.4 um, and
  the macros' power only.
- Run T8's timing and clock arrivals are on global route's parasitics, not extracted.

Not analysed
------------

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
- A phase offset between ``clk`` and ``axi_clk`` at the pins.
- Orientations of the block other than R0.
