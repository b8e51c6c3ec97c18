R6: first full build at 0.9375 ns, stopped after global route
==============================================================

Run R6 was ``make signoff THREADS=8 SIGNOFF_CORES=10`` on a clean clone of commit f8d0196, with ``build/`` an empty
link: release 1.2's RTL with the constraints and flow of the faster grade. It was stopped in the top's detailed route,
because global route had ended its repair at -28.6 ps and the lane change of run T15 was ready.

Partition
---------

The partition ran to its final files. On the flow's extraction it reads +17.0 ps of setup at SS and +5.1 ps of hold
at FF (+12.5 ps at SS), with 16,080 cells, 7.0% of them LVT and 0.2% SLVT. Its threshold-voltage ECO swapped six
clock buffers for hold and took setup from +6.5 to +17.0 ps::

    before: setup 6.5 ps, hold 1.2 ps
    after: setup 17.0 ps, hold 5.1 ps

Top
---

========================  ==========  ==========  ====================
Stage                     Setup (ps)  Hold (ps)   LVT / SLVT
========================  ==========  ==========  ====================
placement repair          +41.1       -           8.7% / 1.2%
clock tree, before        -137.6      -73.6
clock tree, after         -13.6       -27.6       8.8% / 1.4%
global route, before      -43.1       -11.8
global route, after       -28.6       +7.6        10.1% / 1.6%
========================  ==========  ==========  ====================

Every repair after the tree ended at the same endpoint class, a lane's ``error`` (and the rest of its stepper) from
another lane's ``head_valid`` through the scheduler and the grant. Global route's first setup repair ran 1,815
iterations with SLVT barred and moved the worst slack from -43.1 only to -37.2 ps. The stage took 59.5 minutes, five
times release 1.2's. The cause and the fix are in the record of T15.

After the tree the grid port's ``grid_data`` inputs into ``u_grid_loader/held_data`` read -17.0 ps in the flow,
which times inputs 50 ps earlier than sign-off does. Hold repair had put two HB4xp67 delay cells (123 ps each at SS)
on each of these paths. They did not reach the worst list on global route.

Not checked
-----------

Sign-off, flat timing and the project's checks were not run on R6.
