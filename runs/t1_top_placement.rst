T1: top-level trial placement
=============================

The first full-size pass of ``tci_top`` ran from ORFS synthesis through the project's own stages to detailed placement
and a global route for the congestion map (``make top-place``, 4 threads, commit b483e4c). The four partitions are hard
macros from an abstract and Liberty views written from a placed partition database, one session a corner. The views
came from a placement of the partition earlier than P1's final one, so the top's partition timing is an estimate.

Spine width
-----------

The plan gave the spine about 61 um: 33.25 um of candidate buffer, two 12 um register strips and 1.08 um keep-outs
(61.57 um). The synthesized spine logic needs more. Its cells take 4,875 um2, with 518 um2 for scan, 192 um2 for hold
buffers at the candidate buffers and 731 um2 (15%) for growth, and at 60% in the spine that sets the width to
76.896 um. The die is 279.18 x 189.81 um, with the partitions 2.16 um apart in each column. The response crossbar
(6,313 cells) and the lanes (about 1,900 cells each) are the main reasons, at about twice the plan's estimates.

Timing
------

After global placement the worst path was the grant loop, from a lane's head register through the scheduler and back,
at -87 ps (TNS -10,731 ps). Placement had also chained ``scan_en`` through about 60 buffers at 1 GHz, which gave
-2,356 ps before the fix. The flow now gives ``scan_en`` ten core cycles through a flow-only multicycle path, because
it settles within one 10 ns shift cycle and the sign-off modes hold it by case analysis. The repair stage removes the
placer's buffers and rebuilds the ``scan_en`` and AXI trees with a fanout limit of 24.

====================================  ==============  ============
Stage (SS, ideal clocks)              WNS (ps)        TNS (ps)
====================================  ==============  ============
global placement                      -87             -10,731
repair                                +15.2           0
detailed placement, first run         +8.9            0
detailed placement, 5% slew margin    -5.7            -16
====================================  ==============  ============

The last run's worst path is the grant counter, a 16-bit population count and add in one cycle, at -5.7 ps. The
candidate fetch's minor-axis decode has 16 levels and is next. Hold at SS is +19.7 ps before any clock tree.

Congestion
----------

Global routing on M2 to M7 ended with no overflow, after 13 minutes of extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              478880        213429           44.57%             0 /  0 /  0
    M5              385804        127074           32.94%             0 /  0 /  0
    Total          2134826        669262           31.35%             0 /  0 /  0

The hottest region is just north of the candidate buffers at mid-die, where the lanes, scheduler and response crossbar
meet the buffers' pins (``runs/tci_top_congestion.png``).

=======================  ================================
Figure                   Value
=======================  ================================
synthesized cells        35,808 (7,111 flip-flops)
placed cells             38,399 (2,451 taps, 2,917 buffers)
clock gates              85
SLVT                     562 cells (1.5%)
spine utilization        53.3%
slew violations          1 (6.4 ps, a reset branch)
=======================  ================================

Not done in this run: the top's own flip-flops are not yet in the scan chains. Chain ``k`` runs from ``scan_in[k]``
through the four partitions to ``scan_out[k]``, and the scan inputs of the top's flip-flops are not yet connected. The
clock trees, hold repair, IR analysis and the sizing of the M8 and M9 straps are also still to come.

T2: routing layers kept in the database
---------------------------------------

The top's floorplan check found that the placed database held signal routing up to the Pad layer. The flow set the
layers only in its report stage, so routability-driven placement had counted M8 and M9 as signal tracks. The floorplan
stage now sets M2 to M7 for signals (M4 to M7 for clocks) and the database keeps it. The rebuilt top (commit with this
record, views from the P1 partition) gave:

===================================  =============  ==============
Figure                               T1             T2
===================================  =============  ==============
setup WNS / TNS at SS, ideal clocks  -5.7 / -16 ps  -1.5 / -1.5 ps
global route overflow, M2 to M7      0              0
M3 / M5 usage                        44.6 / 32.9%   44.8 / 32.6%
SLVT cells                           562            586 (1.5%)
===================================  =============  ==============

The worst path is still the grant counter, from a request valid register to the 16-bit grant count::

    Startpoint: u_engine/u_req_xbar/req_valid[0]$_SDFF_PN0_
    Endpoint: u_engine/u_grant_counter/grants[8]$_SDFF_PP0_
                                  -1.5   slack (VIOLATED)

Splitting the population count from the add with one more register would clear it at no cost to the batch figures,
because BATCH_GRANTS is read only after the batch ends.

T3: grant count registered
--------------------------

The grant counter now registers the population count of the 16 request valids before adding it, because those
registers lie along the whole spine. BATCH_GRANTS is read only after a batch ends, so the extra cycle is not visible,
and the bench and mutant checks passed unchanged (733 batch cycles, BATCH_GRANTS 4096). The rebuilt top gave +6.0 ps
setup and +19.4 ps hold at SS after detailed placement, TNS 0, with 38,080 cells (2,451 taps, 546 SLVT) on a spine of
76.7 um. The worst path moved to a lane's Bresenham stepper (``step_minor``). Global routing on M2 to M7 again ended with
no overflow, and the pictures in runs/ are of this run.
