T15: the lane's grant as a late select, trial placement
=======================================================

Run T15 synthesised and placed the top at 0.9375 ns with a changed lane, on the placed partition of run R6 and the
flow of R6, at 6 threads (``make top-trial``). It was run three times: with the lane's two next states written out
but left to synthesis (T15a), with both kept through synthesis as an array of two structures (T15b, commit 9f5a260),
and with the same logic as two structures (T15, commit f6a40fa), since the four-state reset check's simulator could
not assign members of an array element and CI of 9f5a260 failed.

Cause
-----

Run R6, release 1.2's RTL at the grade, met after placement repair but came back from the clock tree at -137.6 ps and
ended its repair there at -13.6 ps, then ended global route's repair at -28.6 ps. Every time the worst endpoint was a
lane's ``error`` register, from another lane's ``head_valid`` through the scheduler and the grant. On R6's placed
tree::

    u_engine/g_lane[2].u_lane/head_valid$_SDFFE_PN0P_/CLK        504.0
    u_engine/u_scheduler/_2130_/Y (OR4x2_ASAP7_75t_L)             982.6
    u_engine/g_lane[0].u_lane/_2208_/Y (OR3x2_ASAP7_75t_L)        1038.2
    u_engine/g_lane[0].u_lane/load_slew10509/Y (BUFx16f_ASAP7_75t_L)  1172.9
    u_engine/g_lane[0].u_lane/error[2]$_DFFE_PP_/D                1329.5
    clock reconvergence pessimism                                 16.1

The scheduler takes some 340 ps and the lane another 350 ps after the grant, because synthesis maps the lane on its
own, sees the grant as an early input, and builds the load and emit enables from it before the next-state muxes.

Fix
---

The lane works out the next value of its walk state, stepper and request pair from its registers for each value of
the grant, and the grant selects between the two at the registers. Written out alone (T15a) this changed nothing,
since synthesis folded the grant back in. With the two values kept (``keep`` on them), the grant reaches the
registers through a select and its buffers.

=========================  =============  ==============================  ==================  =================
Run                        Repair margin  Lanes' worst group              Before repair (ps)  After repair (ps)
=========================  =============  ==============================  ==================  =================
T14, release 1.2's lane    15 ps          ``error``, ``pending``          -136.2              +12.8
T15a, folded               40 ps          ``remaining``, ``step_x``       -162.7              +30.7
T15b, kept, array          40 ps          ``remaining``, ``error``        -56.6               +35.5
T15, kept, two structures  40 ps          ``remaining``, ``head_select``  -67.2               +36.8
=========================  =============  ==============================  ==================  =================

With the committed form (T15) 523 endpoints are under 0 ps before repair (704 in T15a), and after repair the top's
worst path is a scan input into ``u_part_nw`` at +26.2 ps (1 endpoint under 30 ps, 335 under 60 ps), with 8.4% LVT
and 1.4% SLVT in 41,545 placed cells, against 40,266 in R6.

``make lane-proof`` proves the changed lane equal to release 1.2's, output by output and register by register from
reset, for all eight lane indices, and its control, the same lane without the reset of ``next_valid``,
fails.

Not checked
-----------

T15 had no clock tree and no routing. Release run R7 builds it in full.
