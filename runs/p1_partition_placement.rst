P1: partition trial placement
=============================

The first full-size pass of ``tci_part`` ran from ORFS synthesis through the project's own stages to detailed
placement (``make part-place``, 8 threads, commit 173bc8b). It settled the outline and showed that the cost stage meets
1.0 GHz at SS before the clock tree.

Outline
-------

The outline is set by the fixed widths, not by the utilization target. Synthesis gave 1,379 um2 of standard cells, and
the allowance for scan flip-flops (95 um2), hold buffers at the SRAM inputs (201 um2), taps (58 um2), the clock tree
(15 um2) and 5% repair (69 um2) brings it to 1,817 um2. At 56% this needs 3,245 um2 beside the 5,618 um2 of SRAM
footprints, a square of 94.1 um. The four SRAMs (4 x 16.72 um), two pin-edge channels of 12 um and a 7 um spine-edge
strip need a core 97.902 um wide, so the core is 97.902 x 90.45 um and the die 100.06 x 92.61 um.

The SRAMs stand as MY, R0, MY, R0 from west to east, so each pair's pins face a 12.01 um channel. All 346 pins are on
the east edge, alternating M4 and M6, in the order of ``flow/tci_part/pin_order.tcl``.

Timing
------

The first placement missed by a few picoseconds on the weight lookup and on ``scan_en``. Global placement had chained
the 1,300 ``scan_en`` loads through 13 buffers, so the repair stage removes the placer's buffers and builds a proper
tree with a flow-only fanout limit of 24, and repairs with a 15 ps margin to cover legalization::

    Startpoint: u_bank2/select_layer[0]$_DFF_P_
    Endpoint: u_bank2/u_cost/lookup_shortfall[6]$_SDFF_PP0_
                                   9.1   slack (MET)

The worst path is the weight lookup: the registered layer selects one of eight 32-bit words, then the shortfall is
subtracted and compared in the same cycle. Moving the word selection into the cell-select stage would take it off this
path at the same latency, and is kept in reserve for the clock tree.

=========================  ==========  ===============
Figure                     Synthesis   Placement
=========================  ==========  ===============
standard cells             11,123      13,415 (1,975 taps)
flip-flops                 1,296       1,296 scan
clock gates                34          34
LVT / SLVT cells           0 / 0       494 / 131 (1.0% SLVT)
cell area (um2)            1,379       1,571
utilization (plan's rule)              48.5%
setup WNS / TNS at SS                  +9.1 / 0 ps
hold WNS at SS                         +19.8 ps
=========================  ==========  ===============

The floorplan check (``make part-check``) passed: macro orientations, legality, channels, keep-outs, utilization, pins,
layers and 8 chains of 162 flip-flops. Each of its checks was seen to fail once on a damaged database.

Not done in this run: the clock tree, hold repair, the FF corner, routing and a congestion map. Each bank's logic is not
held beside its own SRAM pair. Regions for the pairs made global placement diverge, because OpenROAD treats a region as
a fence for every other cell, so they were taken out.
