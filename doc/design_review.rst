Design review
=============

The plan was checked against the requirements before design work began, by working concrete cases through it. Each row
gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run
that covers it. Rows R1 to R14 come from the first review of the plan, and rows S1 to S5 from a second one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's model of fakeram_256x128 ORs a write into the old word. Memory that starts unknown stays unknown where
       a zero is written, and a second grid keeps the first grid's ones.
     - serious
     - The project's own overwrite models of both SRAMs are named in the sign-off configurations.
     - Bench run ``grids``: two complementary grids back to back, costs checked on both.
   * - R2
     - A candidate whose waypoints all equal the ego cell has no cells, so no last-cell tag returns and the best beat
       never comes.
     - serious
     - A candidate has 0 to 504 cells. The cell count and last segment are found when it is read, and an empty
       candidate is reported at once as feasible with cost 0.
     - Bench run ``edge``: empty segments first, in the middle and last, and a wholly empty candidate.
   * - R3
     - Eight separate weight registers sent at a batch start let eight AXI writes that span the start, or an AXI reset
       in the copy, give a batch a weight set that nobody wrote.
     - serious
     - Staging registers, a committed set loaded whole by COMMIT, and a core shadow copied from it in one cycle at each
       batch start. Result beats carry the weight-set sequence bit.
     - Bench runs ``order`` (commit during a batch, eight writes spanning a start) and ``reset_axi`` (AXI reset in each
       cycle around the copy).
   * - R4
     - A grid load that stops at beat 2,000 and restarts, or a core reset after candidate beat 51, puts sender and block
       out of step with no sign at the ports.
     - serious
     - ``grid_last`` and ``cand_last`` frame the transfers. A misframed transfer sets a sticky error bit, and a sender
       restarts at beat 0 after ``rst_n``.
     - Bench runs ``framing`` and ``reset_core``.
   * - R5
     - A grid load and a full candidate buffer waiting at a batch end had no rule, so either the grid starves or a batch
       is scored on a new grid.
     - serious
     - The waiting grid load goes first. A batch is scored on the grid valid at its start, and its beats carry that
       grid's sequence bit.
     - Bench run ``order``.
   * - R6
     - With ``scan_en`` held at 1 in shift, OpenSTA passes no edge through the clock gates, so gated registers' shift
       paths are untimed and get no hold repair.
     - serious
     - The flow's SDC leaves ``scan_en`` free in shift. Sign-off's mode files hold it by case analysis.
     - Flat shift-mode timing at FF and the scan shift simulation, both after scan stitching.
   * - R7
     - An ego cell of (70, 10) and a waypoint of (60, 10) make segment 0 walk columns that alias onto 5 to 0.
     - minor
     - The ego register has 6-bit fields.
     - Bench run ``edge``: ego written with wide values and read back.
   * - R8
     - In func, ``scan_out`` is driven by a functional flip-flop and ``scan_in`` has no delay, so the constraint check is
       not clean.
     - minor
     - Scan ports carry ``clk``-relative delays in both modes.
     - ``signoff run --early`` and the full run, constrained check in both modes.
   * - R9
     - At the plan's 9,000 cells, 56% utilization gives an outline shorter than the SRAMs with their halos.
     - serious
     - The outline is derived from trial synthesis with hold buffers and growth counted, and held to the minimum set by
       the fixed widths.
     - Trial placement of the partition at the derived outline, with the floorplan check.
   * - R10
     - The lane count moves the total by at most 1,800 cells against a gap of 12,000 per partition, and the estimates
       left out the SRAM hold buffers.
     - serious
     - Estimates carry hold buffers. The lane count is set after trial synthesis and the gap reported as a corrected
       estimate. Nothing is added to reach a size.
     - Trial synthesis cell counts per level in the runs table.
   * - R11
     - Two stacked candidate buffers take 98 um of spine length and leave too little spine beside them for their pins
       and hold buffers.
     - serious
     - The spine is about 61 um wide, with the buffers centred between two register strips and the lanes and scheduler
       directly north of them.
     - Top placement and the global route congestion map around the buffers.
   * - R12
     - At about 2.6 W/mm2 over the partitions, scaling a measured drop gives 2.1 to 2.2% for the top against a 2% share.
     - serious
     - The 3% limit is split 0.5% partition and 2.5% top. Bumps are fed across their pad width, and the M8 and M9 straps
       are sized from an early IR run.
     - IR analysis at both levels, and an early IR run of the top on the partition abstracts.
   * - R13
     - The square and the ``W_clr`` product in one cycle take about 1.5 ns at SS.
     - minor
     - The cost stage takes four cycles, giving L = 11.
     - Placed timing of the partition at SS.
   * - R14
     - A fanned batch takes 760 to 870 cycles in the model, 940 when a lane waits for its result slot, and about 2,200
       for 64 identical candidates.
     - serious
     - Lane ``k`` walks segments from ``k``, each lane has two result slots, and the workload for the figure is stated.
     - Bench runs ``workload`` (batch cycles) and ``identical``, both reported.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A grid with ``grid_last`` on beat 1999 overwrites part of a valid grid, which stays marked valid, so a batch runs
       on a mixture of two grids. The rule for dropping beats could also discard a correct resend.
     - serious
     - The first accepted beat of a frame clears grid-valid, which is set only by a correctly framed grid. An early
       last flag ends its own frame, so the next beat is beat 0. The candidate port follows the same rules.
     - Bench run ``framing``.
   * - S2
     - Staging writes after a commit but before the next batch start reach the shadow, so a batch uses half of each of
       two sets. A batch before the first commit used an unreset shadow.
     - serious
     - A committed set on ``axi_clk``, with reset values, is loaded whole from staging by COMMIT and copied to the
       shadow at every batch start.
     - Bench run ``order``: commit, then staging writes, then a batch start.
   * - S3
     - A batch that starts while the previous batch's results wait can send a result (an empty candidate at cost 0)
       ahead of them, and the previous best beat then names it.
     - serious
     - A batch ends only when its best beat has been accepted, and the next starts after that. Every beat carries the
       low bits of the batch count.
     - Bench run ``stall``.
   * - S4
     - With ``grid_valid`` held high and grids back to back, a loader that accepts the next grid at once starves a full
       candidate buffer for ever.
     - serious
     - After each grid frame ends, one waiting batch runs before the next grid beat is accepted.
     - Bench run ``order``: back-to-back grids with a full candidate buffer.
   * - S5
     - Straight candidates of 64 cells need a displacement of 64 and fall off the grid, so the throughput workload would
       walk only part of its cells and report too few cycles.
     - serious
     - The workload is built from on-grid paths that bend enough to hold 64 cells each, and the run fails unless every
       measured batch has exactly 4,096 grants.
     - Bench run ``workload`` (BATCH_GRANTS checked on every measured batch).

Changes since the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Change
     - Severity
     - Status
     - Covered by
   * - C1
     - Trial synthesis made the spine 76.9 um wide instead of about 61 um, because the lanes and response crossbar
       are about twice the estimate. The die grows to 279.18 x 189.81 um. Worked through the crossbar, grant-loop and
       response paths at SS, the wider spine adds about 5 ps to a horizontal leg, and the tracks across the spine's
       middle are 39 to 50% used instead of 52 to 67%.
     - minor
     - The widening holds. Its side effects are rows C2 to C4.
     - Run T1: global route with no overflow, the congestion map and placed timing.
   * - C2
     - The larger die is 5.6 by 3.8 bump tiles. With bumps in whole tiles from one corner, the far corner drops about
       5 times as much as an interior tile, which the M8 and M9 straps sized for the old die would not cover.
     - serious
     - Fixed. The bumps form a 6 x 4 array of tiles centred on the die, one VDD and one VSS bump a tile, each fed at
       points every 4 um on the M9 straps under its 16 um pad (``make bumps``).
     - Sign-off's static IR analysis of the top with those feed points (run T5).
   * - C3
     - The specification did not say where the grid load is registered. Driven straight from the port, the south
       partitions' grid-write pins would see about 660 ps against their 0.55 ns budget.
     - minor
     - The grid load is registered once at the north end of the spine, as the RTL has it, and the specification now
       says so.
     - Flat timing of the grid-write pins of the south partitions.
   * - C4
     - The partition's outline text still gave 12 um strips and a 95 um width, and the utilization measure was not
       stated.
     - minor
     - Text corrected to the 7 um strip and 6.5 um band, and the measure stated.
     - The partition floorplan check, which uses the same measure.

Findings on the first routed top
--------------------------------

These rows come from reading the routed top of run T7 against the requirements. Each is fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's clock was the stock tree with delay buffers added at gates and buffers moved off the candidate
       buffers afterwards. Its registers arrived from 213 to 791 ps at SS, the south partitions' response-capture
       registers 134 to 185 ps after the partitions' launching registers, port skew was 180 ps and clock slew 189 ps
       at TT.
     - serious
     - A designed distribution: a trunk up the spine with a non-default rule, a tap a band, gates placed with their
       registers, partitions fed first and every branch balanced to the partitions' pin arrival plus their 282 ps
       insertion, again on global route's parasitics. The candidate buffers are clocked 100 ps ahead of the target.
     - Arrival by region at the tree and at global route (run T8), sign-off's clock checks (port skew 30.6 ps at SS,
       clock slew 42.0 ps at TT, run T11) and flat timing (met at SS and FF in both modes, run T11).
   * - F2
     - The stacked candidate buffers stood across the south partitions' crossbar pins, squeezing their buses,
       capture registers and clocks into two 22 um strips (congestion, late clocks, slews and slow routing at T7).
     - serious
     - Both buffers side by side across the north end of the spine, above every partition's crossbar pins, with the
       partition unchanged. The south-end arrangement with a reversed pin order was not run.
     - Floorplan check ``buffers`` (clearance above the crossbar pins) and global route of run T8.
   * - F3
     - The RTL tied the partitions' scan inputs to 0 and the flow rewired them, so equivalence saw 32 partition pins
       differ from the RTL.
     - minor
     - The RTL threads chain k through the partitions (nw, sw, se, ne). The flow stitches only the top's flops after
       ``u_part_ne`` and ends each chain at ``scan_out``, with the lockup latch where the ``axi_clk`` flops join
       chain 0.
     - The stitch stage's own check, the floorplan check ``chains``, the scan shift simulation and sign-off's equiv
       and rtl checks, which pass with no open item at run T11.
   * - F4
     - grid_ready was decided in batch control, away from the north-edge port, in the same cycle as the beat's
       last flag, and missed setup by 61 ps.
     - serious
     - grid_ready, cand_ready and every bit of res_data come from registers beside their ports, and beats enter a
       port register first. The changed ready timing is in the interface document.
     - Bench, mutants and the four-state reset check on RTL. Setup of the port paths in run T8.
   * - F5
     - The routed top still had the old supply grid (6.48% drop on VDD at T7).
     - serious
     - The new grid and bumps, with M9 straps that follow the bump columns of the wider die.
     - Early drop run (0.65% VDD, 0.76% VSS, an estimate on abstracts) and sign-off's drop analysis of the routed top
       (1.23% VDD, 0.92% VSS at 129.5 mW, run T11).
   * - F6
     - The top had no ECO stage for its last violations.
     - minor
     - A scripted ECO stage on the routed top that make rebuilds. It removes balance delay buffers ahead of late
       clock branches on the routed extraction, repairs slew, setup and hold, and routes the top again.
     - The stage's before and after figures in the record of run T11 (setup -0.2 to +3.6 ps, hold at FF -8.7 to
       +1.1 ps in sign-off).
   * - F7
     - Global route took 54 minutes and detailed route 2.4 hours at T7.
     - minor
     - Ideas are judged at placement or global route, and detailed routing starts only with no overflow and timing
       nearly met.
     - Run times in the run records.

Review of the north-end candidate buffers
-----------------------------------------

The changed floorplan section was given with the requirements to a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The 10.8 um between the two buffers' pin edges has about 660 vertical tracks on M3, M5 and M7, against 786 or
       more nets of read data, write data and control that would leave or enter the channel through it.
     - serious
     - No change. The buffers block only M1 to M4, so the nets leave the pins on M4 and run over the buffers' bodies
       on M5 to M7 (about 690 M5 tracks over each), which the section states. The read and write buses do not have to
       pass the channel's own cut.
     - Global route congestion over y = 137 to 187 um in run T8.
   * - N2
     - The buffers' supply pins were taken to lie on the pin edge, with no strap planned to reach them.
     - minor
     - None needed. The buffers' VDD and VSS pins are M4 stripes across the whole macro, crossed by the top's M5
       straps in a macro grid.
     - The flow's supply connection check and sign-off's grid check.
   * - N3
     - The write path was given as about 140 um, but the buffers' data pins reach y = 185.8 um, about 185 um from the
       south-edge candidate register.
     - minor
     - Text corrected.
     - Setup of the candidate write path in run T8.

Review of release 1.0 for hand-off
----------------------------------

These rows come from reading release 1.0 as the chip team that receives it would, without running its flow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The specification gave both clock trunk nets a rule of twice the width and spacing, but the released top routed
       every clock net at the default rule. Run T9c had taken the rules off after the router stalled on the trunk (M5
       shapes that must be rectangles, M6 shorts beside the supply straps).
     - serious
     - The trunk is routed alone on M6 and M7 in a stage of its own, at 0.16 um width and 0.072 um spacing (0.064 um
       is not a legal width on those layers), and held as fixed shapes while every other net is routed. The balance
       on global route uses the trunk's extracted parasitics.
     - The trunk stage's own route and report (0 markers, arrival and slew at each trunk load, runs T12 and R4), then
       the full route, the ECO stage and sign-off. Run R3 left one M3 corner between the trunk and a neighbouring
       net; the held trunk is now grown by M3's corner spacing (run T13). Release run R4 gave SIGNOFF PASS at both
       levels with the trunk on its rule in the final DEF (0.16 um on M6 and M7, no taper).
   * - H2
     - Integration had no timing model of the top and had to time a 44,000-cell block from its netlist and SPEF.
     - minor
     - A Liberty model of ``tci_top`` at SS, TT and FF, written from the routed top with the partitions' views inside
       and handed off by ``make handoff``.
     - ``make top-model-check`` (run by the hand-off): every port group's worst setup and hold slack on the model
       against the flat run, within a stated band, and a model with the worst grid input's setup raised by 20 ps
       fails (release run R4: 33 of 33 rows, the raised model at -14.4 ps against -8; on run R3's files the
       control was run by hand with 15 ps).
   * - H3
     - What sign-off does not analyse was spread over several documents.
     - minor
     - One list in the README and one in the integration notes.
     - The two lists hold the same items in the same words, and every note of sign-off's runs of release run R4
       that leaves something out has an item in them. No test covers a list.
   * - H4
     - The one surviving mutant (``state == BATCH`` stuck at 1 in the batch control's cycle counter) was only argued
       unobservable. The argument has a gap at the unit's own ports, since a done pulse outside a batch changes the
       count.
     - minor
     - None in the design. The mutant is proved equal to the design from reset, with the done pulse produced by the
       real engine.
     - ``make mutant-proof`` in CI: k-induction proves every output equal, and the stuck-at-0 control and a free
       done pulse each give a counterexample.

Review of the AXI4-Lite error responses (release 1.2)
-----------------------------------------------------

These rows come from working the register map's error cases through the changed slave and through the ECO that puts
it into release 1.1's routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software reads 0x014 or writes BATCH_COUNT and gets OKAY, so a wrong address cannot be told from a right one.
     - serious
     - A read of an undefined word completes with SLVERR and zero data, and a write to an undefined or read-only word
       with SLVERR and no effect. The map's kinds are given in the same words in the specification, the interface
       and the integration notes.
     - Bench run ``axi_errors``: all 1024 words written and read with address bits 1:0 varied, 1013 write errors and
       992 read errors counted by the monitor, every register checked afterwards. Run ``axi`` expects SLVERR where
       it writes undefined and read-only words.
   * - E2
     - The gaps between defined words (0x014 to 0x01C after EGO, 0x04C to 0x07C after BATCH_GRANTS) decode like
       their neighbours in a decoder built from address ranges, and COMMIT, which reads 0, looks undefined to a
       decoder built from the read multiplexer.
     - serious
     - The map names every defined word. COMMIT is writable and reads 0 with OKAY.
     - Bench run ``axi_errors`` (the sweep above, and the bench's own map checked against the stated gaps and counts);
       ``python3 model/tci_model.py --self-test`` checks the model's map the same way.
   * - E3
     - A SLVERR left in the response register after its handshake shows on the next good access, or while bvalid or
       rvalid is low.
     - serious
     - The error bit is set with the valid and cleared with it, so each response reads OKAY while its valid is low.
     - The bench's monitor checks the response in every cycle and against the expected one at every handshake. Run
       ``axi_errors``: errors and good accesses back to back with ``bready`` and ``rready`` held low for 3 to 6 cycles.
   * - E4
     - An AXI reset during an error response leaves SLVERR on the port after the reset, or loses the next access.
     - serious
     - The error bits are cleared by the AXI reset leaf, like the valids.
     - Run ``axi_errors``: AXI reset while an error response waits on the write channel, the read channel and both;
       then bresp and rresp read OKAY and the next error and good accesses complete. Run ``reset_both`` checks OKAY
       after each reset.
   * - E5
     - A write that fails still reaches a register or the core, so an error in the middle of a batch or a grid load
       changes its result.
     - serious
     - The slave decides the response from the address alone; the write enables are unchanged, and none of them
       covers a read-only or undefined word.
     - Run ``axi_errors``: errors of each kind during a batch and after 500 beats of a grid load, with the
       scoreboard checking both batches' results, and staging set apart from the committed set so that a stray
       commit would show.
   * - E6
     - A functional ECO on the routed top breaks what release 1.1 signed off: new registers left off the scan chains or
       on a clock branch of their own, cells of the start moved, or the trunk rerouted.
     - serious
     - The ECO stages place only the new cells, hang the two new registers on a free ``axi_clk`` leaf chosen by its
       arrival, put them on chain 0 of the ``axi_clk`` section and reroute only the nets whose pins changed, with
       the trunk held.
     - Sign-off's ``frozen`` against the start (ports, pins, pin order, outline, clock tree and placement, with the
       two registers and the two removed tie cells named), ``equiv`` against the new RTL's netlist, and the scan
       shift simulation through every chain.

Review of the faster speed grade
--------------------------------

The plan's section on the faster speed grade, with its locked limits, was read against the requirements and the
records of releases 1.1 and 1.2, on operation, mode changes and budgets together. Rows G1 to G5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan kept the port skew bound of 50 ps. Sign-off allows 5% of the period or 30 ps in ASAP7, which is
       46.9 ps at 0.9375 ns, and release 1.2 measured 39.4 ps (run R5). A tree balanced to 50 ps would pass its own
       report and fail sign-off.
     - serious
     - Port skew is held to sign-off's 46.9 ps, and the balance's own bound for port registers is 40 ps.
     - Sign-off's clocks check at both levels, with the port skew given against 46.9 ps in the release record.
   * - G2
     - Nothing held the cycle behaviour. The bench holds a batch only to 1,000 cycles and a cost sum does not depend
       on grant order, so a bank decode one cycle stale or a changed arbitration order would pass every check.
     - serious
     - The top's sign-off configuration holds the workload batch at exactly 735 cycles and the identical-candidate
       batch at exactly 1,054. A changed unit must be proved equal to release 1.2's, cycle by cycle from reset, with
       a control that fails.
     - Goals on ``bench_batch_cycles`` and ``bench_identical_batch_cycles``, and a proof for each changed unit.
   * - G3
     - The plan put the top's worst path on the grant loop, while releases 1.1 and 1.2 record it from a lane's
       ``release_slot`` to the result merge's ``output_beat``. An RTL change planned for the loop could miss the
       limiting path.
     - serious
     - Both paths are named, and any RTL work is chosen from the endpoint counts of a trial placement.
     - Trial placement at 0.9375 ns with the worst endpoint groups and the counts under 0, 30 and 60 ps (run T14).
   * - G4
     - A clone of release 1.2, 1.1 or 1.0 checked beside the new locked limits compares its 1.0 GHz limits with the
       faster grade's and ends in SIGNOFF FAIL, so the README's rebuild steps no longer hold as written.
     - serious
     - An earlier release is rebuilt with no locked limit files beside the clone. The README says so, and that beside
       the new limits only the lock check fails.
     - README rebuild steps.
   * - G5
     - The design description kept 1.0 ns and 2.0 ns. The bench, the gate-level simulations and the power workload
       take their periods from it, so power and drop would be judged on 1.0 GHz activity.
     - minor
     - The design description changes with the constraints, in the same landing.
     - The power check's report gives the new period.

Rows G6 to G14 are the grade's own risks, each with the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Risk
     - Severity
     - Fix
     - Covered by
   * - G6
     - The top had +10.1 ps of setup at 1.0 GHz (run R5), from a lane's ``release_slot`` to the result merge's
       ``output_beat``, with the grant loop close behind. The period is 62.5 ps shorter.
     - serious
     - Run T14 shows the grant loop as the worst class before repair (-136.2 ps at ``u_lane/error``) and the top
       met after placement repair (+8.1 ps), with ``output_beat`` at +11.3 ps. Run R6, on release 1.2's RTL, ended
       global route at -28.6 ps on the grant loop, so the lane was changed inside the cycle (row G15).
     - Runs T14, R6 and T15. Run R8: the top's sign-off setup at SS is +15.1 ps, and the flat timing +15.1 ps.
   * - G7
     - The partition had +16.3 ps of setup at 1.0 GHz (run R5), and its cost stage and the paths through the SRAMs
       were timed for that period. SRAM paths rest on typical-only views with a 10% derate.
     - serious
     - Run T14 meets after placement repair (+0.8 ps), with every worst group in the cost stage's multiplier cones.
       Placement repair keeps 40 ps for legalization and the clock tree. Run P6 led to ten core cycles on the flow's
       ``scan_en`` paths and a setup margin on every hold repair.
     - Runs T14 and P6. Runs R7 and R8: the partition's sign-off setup at SS is +17.0 ps, and the flat timing meets.
   * - G8
     - The top's port budgets shrink with the period, and the partition's budget must still cover the top's largest
       share of a crossing in all four positions. Kept at 0.55 ns it would take 62.5 ps from the partition's own
       part, and cut in proportion it could fall below the top's share.
     - serious
     - The top's budgets are the 1.0 GHz figures times 0.9375, rounded up. The partition's is derived again from the
       shares measured at release 1.2: 0.48 ns leaves the partition 429.5 ps, and the largest share (370.2 ps, grid
       writes into ``u_part_sw``) stays 109.8 ps inside it.
     - ``make partition-budget`` on run R5. On run R8's routed design the largest share is 475.9 ps (grid writes into
       ``u_part_sw``), 4.1 ps inside the budget, and sign-off's port budgets pass at both levels.
   * - G9
     - Faster cells spread with the threshold-voltage work and shorten hold paths at FF. The flat run's hold was
       +0.6 ps at FF in releases 1.1 and 1.2 (runs R4 and R5).
     - serious
     - Hold is repaired at FF after the threshold-voltage work. The partition's ECO aims hold at 5 ps above zero,
       and each partition's ``clk`` pin is driven by a BUFx12f instead of a BUFx4.
     - Run R8: hold at FF is +3.0 ps in the flat run in both modes, +2.4 ps at the top and +5.1 ps in the partition.
   * - G10
     - Dynamic power rises about 7% with the clock and SLVT adds leakage, which raises the drop. The top read 1.28% on
       VDD against its 2.5% share at 1.0 GHz (run R5).
     - minor
     - Macro power is counted at 4.27 mW and 2.14 mW, SLVT is budgeted at 8% of each level's cells, and the power
       workload runs at the new period.
     - Run R8: sign-off's ir and power checks, 1.42% on VDD with 137.9 mW at the top, 0.43% in the partition.
   * - G11
     - The ``clk`` port skew was 39.4 ps at release 1.2 (run R5). The same spread would leave 7.5 ps against the
       46.9 ps limit, and a tree built afresh can come out wider.
     - serious
     - The balance holds port registers within 40 ps of their mean, and the top's ECO stage reports them against
       that bound at SS on its extraction.
     - Run R8: sign-off's clocks check, the top's port skew 38.8 ps. The partition's is 67.5 ps on bank 3's gated
       select-word branch (runs R7 and R8) and stays open.
   * - G12
     - Netlists built afresh at the new grade could differ in a cycle from release 1.2's behaviour without failing
       the bench's own 1,000-cycle bound.
     - serious
     - The lane is changed inside its cycle (row G15) and proved equal to release 1.2's. The AXI4-Lite slave's reset
       and the grant counter's clear were mended later, and neither moves a batch by a cycle. The goals of G2 hold
       both batches to their exact cycle counts.
     - ``make lane-proof``, and run R8: the bench on RTL and netlists with the goals on
       ``bench_batch_cycles`` and ``bench_identical_batch_cycles``.
   * - G13
     - Release 1.2's functional ECO flow has left ``make signoff``, and an earlier release's lock check fails beside
       the faster grade's locked limits.
     - minor
     - Release 1.2 stays buildable from its own commit. Earlier releases are rebuilt in a clone with no locked limit
       files beside it, where every check must pass.
     - README rebuild steps.
   * - G14
     - The throughput target is in cycles, so release 1.2's batch time of 735 ns no longer holds at the new clock.
     - minor
     - The specification gives the workload batch at the grade as 735 x 0.9375 ns = 689.1 ns.
     - The goal on ``bench_batch_cycles`` with the period from the design description, in run R8.
   * - G15
     - The grant settles last in the cycle, after the scheduler, and each lane's walk state, stepper and request pair
       take it as an enable. Synthesis maps each lane on its own and sees the grant as an early input, so the grant
       ended up deep in the next-state logic, about 350 ps before the registers (run R6).
     - serious
     - The lane works out the next state for both values of the grant from its registers, keeps both through
       synthesis, and the grant only selects. No cycle of behaviour changes.
     - ``make lane-proof``: the lane equals release 1.2's, output by output and register by register from reset, for
       all eight lane indices, and a control without one reset fails. Trial T15 and runs R7 and R8.
