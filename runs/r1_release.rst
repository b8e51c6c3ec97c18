R1: release 1.0, one make signoff from a clean checkout
=======================================================

Run R1 is the release run. It is a fresh clone of commit 1ffe34c, with ``build/`` a link to an empty folder, built
and signed off by one command at 8 threads, and then signed off again at both levels with the release bars::

    make signoff THREADS=8 SIGNOFF_CORES=10
    signoff run signoff/tci_part.toml --release -j 4 --out build/signoff/release_tci_part
    signoff run signoff/tci_top.toml --release -j 5 --out build/signoff/release_tci_top

The two release runs have output folders of their own, so that they did not empty the ones of make's runs. Each
started once make's run of the same level had begun, on the same final files, and ran beside it; the top's release
run reads the partition run that make's sign-off left under ``build/signoff``. Sign-off found the locked limits, so
its lock check ran in every run and passed.

Every figure below is from R1. Its databases, extraction and sign-off figures equal those of run T11, which make had
built stage by stage over several sessions: the ECO stage's log lines, the three clock buffers it removed, its 194
inserted cells and its routing course (17,359, 3,107, 2,351, 58, 5, 5 and 0 markers) are the same, and the sign-off
figures recorded by ``--record`` left ``runs/signoff.csv`` unchanged.

Time
----

Started at 20:48 and ended at 01:34 (4 h 46 min, ``make signoff 17135 s``), beside another build at 7 threads for
the first 2 h 35 min.

=====================================  ==========  ==============================================================
Step                                   Time        Notes
=====================================  ==========  ==============================================================
``tci_part``, synthesis to views       40 min      its stages 37 min, detailed route 24 min
``tci_top``, synthesis to final files  3 h 10 min  global route 21 min, detailed route 67 min, ECO stage 72 min
``tci_part`` sign-off (make)           10 min      -j 10
``tci_top`` sign-off (make)            40 min      -j 10, beside both release runs
project checks                         6 min       flat timing, scan shift, targets, reset check
``tci_part`` release sign-off          24 min      -j 4
``tci_top`` release sign-off           70 min      -j 5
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
=====================================  ===================================================================

Figures
-------

=====================================  ===============================  ===============================
Figure                                 ``tci_part``                     ``tci_top``
=====================================  ===============================  ===============================
setup at SS                            +16.3 ps                         +3.6 ps
hold at SS / TT / FF                   +27.6 / +15.8 / +1.0 ps          +14.6 / +8.0 / +1.1 ps
port skew (limit 50 ps)                38.2 ps                          30.6 ps
register clock slew at TT (60 ps)      58.1 ps                          42.0 ps
power at SS, workload                  28.29 mW                         129.48 mW (partitions by their run)
static drop, worst net                 0.38% (2.40 mV)                  1.23% (7.76 mV)
synthesized cells                      11,255                           36,152
batch cycles at 8 lanes                735                              735
grant-to-cost latency, every bank      11 cycles                        11 cycles
=====================================  ===============================  ===============================

The targets script read 57.6% utilization and 1.4% SLVT in the partition, and 2.6% SLVT (1,169 of 44,426 cells) in
the top. The margins are small: hold at FF has 1.0 ps to spare in the partition and in the flat run, and 1.1 ps at the
top; setup at SS 3.6 ps at the top.

Hand-off
--------

``make handoff THREADS=8`` then ran in the same clone (8 minutes) and wrote every view into ``build/handoff``: the
partition's LEF, Liberty at SS, TT and FF, netlist, SPEF, mode SDCs, GDS, drop report and pin order table (equal to
``doc/partition_pins.rst``), the top's netlist, SPEF, mode SDCs, LEF and GDS with its drop report, and the flat timing
reports. Its GDS check passed (four placements of ``tci_part``, 16 grid and 2 candidate SRAMs).

A second build
--------------

A clean clone of commit f69b776, whose flow and design files equal 1ffe34c's (the two differ in documents, the
hand-off recipe and the recorded figures), was started the session before with ``make signoff THREADS=8`` and
stopped with that session in the top's ECO stage. Run again in the same folder at 7 threads, make went on from the
ECO stage, since its stages are stamped by content, and ended with SIGNOFF PASS at both levels (27 and 28 passed,
the lock not found from that folder), flat timing PASS with the same figures, 8 chains passing at each level, the
targets 7 of 7 and the reset check 11 of 11. Its ECO stage at 7 threads took the same routing course as R1's at 8
and T11's at 14.
