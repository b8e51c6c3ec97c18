P3: partition at RTL freeze
===========================

The partition was built again from synthesis with the frozen RTL (commit 88dc0b5, the weight word in the cell-select
stage) on the outline derived from run P2 (core 97.902 x 89.64 um, die 100.062 x 91.80 um), with the fixes that run
P2 called for: the database written before extraction, the SRAM grid's halo open at the north edge, BUFx8 and BUFx12
clock leaves in clusters of at most 12 within 25 um, and a 10% slew margin in repair (``make part-final``, 8 threads).
It was then signed off in full.

Flow figures
------------

Detailed routing started from 3,151 violations on the smaller outline and ended at 0 after five iterations, in
1,441 s. The mean clock arrival at the registers is 282.0 ps at SS in the routed view.

===========================  ===============  ===============
Figure                       Run P2           Run P3
===========================  ===============  ===============
Cells, routed                15,042           15,567
Standard-cell area           1,733 um2        1,819 um2
Utilization                  53.5%            57.6%
SLVT share                   1.5%             1.4%
Setup at SS, extracted       -13.2 ps         -22.9 ps, 1 end
Hold at SS / FF              +8.3 / +5.0 ps   +8.6 / -1.9 ps
Static drop, VDD             1.31%            passes 0.5%
Router / DRC markers         975 / 9,519      0 / 0
Clock pins over 60 ps (TT)   16               0
Power (sign-off, SS)         28.2 mW          28.3 mW
===========================  ===============  ===============

Sign-off
--------

Every check passed except timing, on two endpoints::

    fail setup/func/SS: -0.022943 ns, u_bank2/read_layer[0]$_DFF_P_/QN to u_bank2/select_word[19]$_DFF_P_/D;
        1 of 3410 endpoints miss
    fail hold/func/FF: -0.001949 ns, u_bank0/u_cost/scale_block$_DFF_P_/QN to u_bank1/read_cell[1]$_DFF_P_/SI;
        1 of 3410 endpoints miss

The setup miss ends in an AOI211x1 of the new weight-word select that drives 11 fF of routed wire with a 268 ps slew,
so an upsized gate or a buffer fixes it. The hold miss is a scan path between two banks at FF. Both are left to an ECO
on the routed database. One ECO stage was tried (repair on extracted parasitics, incremental global routing and
detailed routing of the touched nets): its detailed routing reopened 237,372 markers on the first iteration, because
the incremental global route, started in a new session, routed every net afresh. It was stopped, and the stage was
taken out of the flow until its global route keeps the existing routes.
