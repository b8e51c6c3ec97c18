R2: release 1.0 rebuilt from a clean checkout on a replaced machine
===================================================================

Run R2 repeats the release run R1 on a new machine of the same kind, whose ``/var/cache`` started empty, so that
nothing of R1's build could be reused. It is a fresh clone of commit 4d0ca04, whose flow, RTL, constraints,
sign-off configurations and tests equal those of the release commit 1ffe34c (the two differ in the README, the
integration notes and the run records only), with ``build/`` a link to an empty folder. The commands were R1's, the
release runs started once ``make signoff`` had ended, and ``make handoff`` followed::

    make signoff THREADS=8 SIGNOFF_CORES=10
    signoff run signoff/tci_part.toml --release -j 5 --out build/signoff/release_tci_part
    signoff run signoff/tci_top.toml --release -j 10 --out build/signoff/release_tci_top
    make handoff THREADS=5 SIGNOFF_CORES=5

Sign-off found the locked limits, so its lock check ran in every run and passed.

Outcome
-------

R2 gave R1's figures. The top's detailed route reached 0 markers, and the ECO stage's full reroute took R1's and
T11's routing course (17,359, 3,107, 2,351, 58, 5, 5 and 0 markers). ``make signoff`` records its sign-off figures
with ``--record``, and it left ``runs/signoff.csv`` unchanged, so every recorded figure of both levels equals R1's.
The figures printed by the release runs, the flat timing, the scan shift simulation, the targets script, the reset
check and the hand-off's drop reports are those of R1's record too. The databases themselves were not compared, as
R1's are gone with its machine.

Time
----

The new machine is faster. ``make signoff`` ran from 02:35 to 04:40 (``Elapsed 2:04:56``), alone but for an 11-minute
CI run in its first quarter hour. The times below are read from the stage logs' modification times.

=====================================  ==========  ==============================================================
Step                                   Time        Notes
=====================================  ==========  ==============================================================
``tci_part``, synthesis to views       20 min      R1: 40 min
``tci_top``, views to final files      1 h 23 min  global route 8 min, detailed route 30 min, ECO stage 32 min;
                                                   R1: 3 h 10 min
``tci_part`` sign-off (make)           5 min       -j 10
``tci_top`` sign-off (make)            15 min      -j 10
project checks                         2 min       flat timing, scan shift, targets, reset check
``tci_part`` release sign-off          9 min       -j 5, beside the top's
``tci_top`` release sign-off           16 min      -j 10, drc 962 s of it
``make handoff``                       3 min       beside the top's release run
=====================================  ==========  ==============================================================

Verdicts
--------

=====================================  ===================================================================
Check                                  Verdict
=====================================  ===================================================================
``tci_part``, make's run (--record)    SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
                                       levels, faults, record
``tci_top``, make's run (--record)     SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
                                       faults, record
``tci_part``, --release                SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
                                       levels, faults
``tci_top``, --release                 SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
                                       faults
flat timing (``make flat-timing``)     PASS: func and shift, SS setup +3.6 ps and hold +19.0 ps, FF hold
                                       +1.0 ps, no violator
scan shift (``make scan-shift``)       PASS: partition 8 chains (1,412 scan flops); top 8 chains through
                                       all four partitions (12,901 scan flops, every one on a chain)
targets (``make targets``)             7 passed, 0 failed
four-state reset check                 11 passed, 0 failed
``make handoff``                       every view written; top GDS check passed (four placements of
                                       ``tci_part``, 16 grid and 2 candidate SRAMs); pin order table equal
                                       to ``doc/partition_pins.rst``
=====================================  ===================================================================

Figures
-------

The release runs printed, for ``tci_part``: setup slack +16.3 ps, hold slack +1.0 ps (worst corner), 28.29 mW,
11,255 synthesized cells, 7,044 timed endpoints; for ``tci_top``: setup slack +3.6 ps, hold slack +1.1 ps, 129.48 mW,
36,152 synthesized cells, 32,322 timed endpoints, 735 batch cycles at 8 lanes. The hand-off's drop reports read
0.38% on VDD and 0.37% on VSS in the partition, and 1.23% on VDD (at ``hold13887``) and 0.92% on VSS (at the first
candidate buffer) at the top, against 0.5% and 2.5%.

Partition views
---------------

The kit notes now warn that a block's timing views written with several corners loaded give the fast view the slow
corner's clock-to-output, and that a driving cell on the clock port is counted into every arc. The partition's views
are already written one corner a session (``flow/scripts/partition_abstract.tcl``, one ``openroad`` run for each of
SS, TT and FF) from the partition's constraints with ``set_driving_cell`` left out, so nothing changed. The flat
timing, which reads both netlists and every partition's parasitics and no view, gives the same FF hold (+1.0 ps) as
the partition's own sign-off.
