T6: top with balanced clock gates and delay cells for hold
==========================================================

Run T5 left about 3,900 hold buffers in the spine and a detailed route that stalled at 4,282 markers. This run
rebuilt the top on the views of run P4 (``make top-final``, 8 threads) to find where the hold buffers come from, bring
their count down and read the router's markers. It reached a routed top with no router markers and its GDS.

Where the hold buffers came from
--------------------------------

On T5's tree, before repair, 1,249 endpoints missed hold at SS or FF. The top's registers arrived over 180 ps at SS
(late arrival), because the tree builder had left each clock gate's branch where it fell and the delays for late
enables had moved 22 branches later still. Each gated group was tight (a few picoseconds), and the groups spread from
458 to 615 ps against 533 ps for the ungated registers::

    u_cand_buffer/u_gate_beat1/u_icg                     135 mean  458.1 min  453.0 max  470.9
    u_batch_ctrl/u_gate_shadow/u_icg                     269 mean  469.2 min  436.5 max  476.0
    port                                                2253 mean  532.6 min  513.3 max  554.6
    u_engine/g_lane[3].u_lane/u_candidate_gate/u_icg     216 mean  584.7 min  582.3 max  587.7
    u_engine/g_lane[5].u_lane/g_slot[1].u_sum_gate/u_icg  34 mean  615.6 min  615.1 max  616.2

The worst hold path (-90 ps) ran from a register of the response crossbar's early branch to the scan input of a
register behind a delayed gate. Of the 1,249 endpoints, 686 were scan inputs, 180 port inputs and 271 other data
inputs.

Fixes
-----

- Each gated branch that arrives more than 12 ps ahead of the ungated registers gets a BUFx2 at its gate's clock pin,
  one a round (60 in three rounds). The delays for late enables are gone: the gate that loads the weight shadow,
  whose enable the grid port reaches through ``batch_start``, was among the earliest branches and is now level.
- The partitions are fed from the clock port. A first version tapped the tree's root net for them, so the delays at
  the root moved them too, and the loop stopped after 24 delays at 965 ps of insertion. The loop now stops the stage
  when it reaches its limit.
- Hold repair at the top may use the HB delay cells. With 5% OCV on about 480 ps of insertion, an input port's path
  needs 30 to 70 ps, because its reference register's clock is taken early and the capturing register's late.

================================  ===============  ===============
Figure after the tree's repair    BUFx2 only       HB cells freed
================================  ===============  ===============
Endpoints under 10 ps of hold     2,135            2,135
Cells inserted for hold           4,188 BUFx2      2,236 HB4xp67
Setup / hold after repair         +9.1 / -0.4 ps   +8.0 / +5.4 ps
================================  ===============  ===============

After balancing, scan inputs made up 362 of the missing endpoints (from 686), and port inputs 400 (from 180), since
the gated groups now sit a little after the mean arrival that the port budgets count from.

Global route
------------

Global routing had no overflow (32.6% of resources used, 509,497 um). Its parasitics, however, put some clock
branches far from where the tree had built them. A BUFx12 of the tree's own delay chain drove 40.7 fF at global
route against 15.4 fF at placement, because its net crossed the candidate buffers on M4 and went round them, and the
gated branch behind it arrived 150 ps later (679 against 527 ps). Repair on those parasitics added HB4xp67 cells for
hold on paths that placement had timed with 72 ps of hold slack, and after legalization and rerouting the top was left
at -88.0 ps of setup (TNS -124 ps) and -22.2 ps of hold, with one slew of 581 ps at ``u_axi_regs/_2743_/C``.

Run T6b took T6's tree stage again with clock nets held to M5-M7 (which the tree's wire estimate assumes), a 20 ps
setup margin in the tree's hold repair and a second round of repair after the rerouting (6 threads):

=================================  =============  =============
Global route                       Run T6         Run T6b
=================================  =============  =============
Before repair, setup / hold        -203 / -90 ps  -466 / -126 ps
After one round and rerouting      -88 / -22 ps   -66 / -17 ps
After the second round             not run        -0.7 / +5.8 ps
Max slew misses                    1 (581 ps)     1 (394 ps, a clock pin)
Cells                              40,579         40,526
=================================  =============  =============

These changes are in the flow for the next run.

Detailed routing
----------------

The router first seemed to stall as in run T5, then cleared its markers in its fourth iteration and finished with
none after eight in 7,542 s (8 threads, built from commit fb5f32e, whose top scripts differ from the current flow only in the
changes of run T6b)::

    [INFO DRT-0199]   Number of violations = 21808.
    [INFO DRT-0199]   Number of violations = 5059.
    [INFO DRT-0199]   Number of violations = 4370.
    [INFO DRT-0199]   Number of violations = 319.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final stage (database before extraction, SPEF, timing at SS and FF) and the GDS with the partition's
merged then ran (``make top-final``). The flow's extracted timing::

    corner ss setup -84.8 ps (tns -595.0), hold -29.6 ps (tns -29.6)
    corner ff setup 163.7 ps (tns 0.0), hold -6.8 ps (tns -56.8)

The markers come out after every iteration. After the third, 1,400 of the 4,370 lay in the east strip between
the upper candidate buffer and ``u_part_ne`` (x 150 to 178 um, y 60 to 100 um) and most of the rest in the west strip
beside it. The cells there are mostly the response crossbar (3,542 cells in that window, 54% of its area), next to the
buffer's pin edge. The types are end-of-line keep-outs on M2 (1,209), spacing on M3 (655) and shorts on M2 and M3
(466). Of the markers, 773 involve a supply net, mostly on M3 beside the grid's M2-to-M5 via stacks, which stand every
5.4 um.

Global routing on T6's placement with a stricter reserve (half of M2 and 35% of M3 to M7) shows the cause: 5,161
gcells of overflow, nearly all horizontal and over the two candidate buffers (x 120 to 160 um, y 0 to 100 um), where
M6 is the only free horizontal layer. The crossbar and lanes on both sides of the buffers, and the buffers' own read
data, cross there.

Open
----

- The routed top of this run has not been through sign-off, flat timing or the top's scan shift simulation: the
  session ended with the GDS. Its setup (-84.8 ps) and hold (-29.6 ps) misses are those of global route.
- The next run takes the repair of run T6b, which met timing at global route.
- Traffic that crosses the candidate buffers on M6 is what made the router's first iterations slow. The logic that
  talks across the buffers belongs north of them, as the specification places the lanes and the crossbar.
- The tree's hold repair and the global route repeat the partition's scripts (three top scripts copy theirs with
  small changes), so that the frozen partition's stages are not rebuilt. They can be merged when the partition is
  next rebuilt.
- The threshold-voltage ECO is not yet a stage of the top. Its global routing, which the resizer needs to record
  swaps, takes several minutes a session at the top.
