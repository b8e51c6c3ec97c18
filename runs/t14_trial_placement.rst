T14: trial placement of both levels at 0.9375 ns
================================================

Run T14 synthesised and placed both levels at the faster grade with the flow as it stood at release 1.2, with only the
clocks, budgets and synthesis period changed: 6 threads, the partition first and the top on views of the placed
partition. ``make part-trial`` and ``make top-trial`` give the reports below from the stitched database (before
placement repair) and the legalized one (after it). Timing is at SS with ideal clocks, with scan flip-flops, clock
gates, 5% OCV and 28 ps of setup uncertainty.

Result
------

==========  ==============  ==========  ==============================  =================================
Level       Stage           Worst (ps)  Endpoints under 0 / 30 / 60 ps  Cells (RVT / LVT / SLVT)
==========  ==============  ==========  ==============================  =================================
tci_part    before repair   -681.4      1,145 / 1,218 / 1,300           11,581 (93.0 / 7.0 / 0.0%)
tci_part    after repair    +0.8        0 / 350 / 841                   11,947 (91.4 / 7.3 / 1.3%)
tci_top     before repair   -136.2      646 / 848 / 1,109               37,347 (90.4 / 9.6 / 0.0%)
tci_top     after repair    +8.1        0 / 185 / 612                   37,131 (91.4 / 5.7 / 2.9%)
==========  ==============  ==========  ==============================  =================================

The LVT cells before repair are the placer's own buffers, which repair removes first. The partition's misses before
repair all come from ``scan_en``, unbuffered there with 1,300 loads. Its repair reached +15.6 ps with the flow's 15 ps
margin, and legalization took 15 ps of it back. The top's worst groups before repair are the lanes' grant loop, all
from ``head_valid``::

    -136.2    56  u_engine/g_lane[*].u_lane/error[*]  <-  u_engine/g_lane[*].u_lane/head_valid
    -127.1    48  u_engine/g_lane[*].u_lane/remaining[*]  <-  u_engine/g_lane[*].u_lane/head_valid
    -109.0   128  u_engine/g_lane[*].u_lane/next_select[*]  <-  u_engine/g_lane[*].u_lane/head_valid
     -45.8    15  u_engine/u_fetch/offer_minor[*]  <-  u_batch_ctrl/ego_x[*]

After repair the top's worst groups are the candidate fetch, the result merge and the lanes::

       8.1    25  u_engine/u_fetch/offer_length[*]  <-  u_engine/u_fetch/point_x[*]
      10.6    28  u_engine/u_fetch/offer_minor[*]  <-  u_engine/u_fetch/point_x[*]
      11.3    21  u_engine/u_result/output_beat[*]  <-  u_engine/g_lane[*].u_lane/release_slot
      12.8    21  u_engine/g_lane[*].u_lane/pending[*]  <-  u_engine/g_lane[*].u_lane/head_select[*]

and the partition's are the cost stage's multiplier cones::

       0.8     6  u_bank0/u_cost/scale_high_product[*]  <-  u_bank0/u_cost/square_value[*]
      11.2    18  u_bank0/u_cost/cost[*]  <-  u_bank0/u_cost/scale_occ_product[*]
      11.3    11  u_bank2/u_cost/scale_high_product[*]  <-  u_bank2/u_cost/square_w_clr[*]

Decisions
---------

Both levels meet at placement once repaired, with 8.6% of cells at LVT or SLVT at either level, so no RTL change is
made: the grant loop and the result merge close by sizing and threshold voltage. The flow's margins are raised
instead (40 ps at placement, 25 ps after the tree, 15 ps on global route), setup repair spends LVT before SLVT under a
budget of 30% LVT and 8% SLVT, and every hold repair keeps a setup margin.

Not checked
-----------

The trial had no clock tree and no routing, and its partition views were those of the placed partition. The top's
partition budget shares were measured on run R5, not on this placement.
