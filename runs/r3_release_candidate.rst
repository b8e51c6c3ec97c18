R3: release 1.1 candidate, the clock trunk on its own rule
===========================================================

Run R3 was meant to be release 1.1. It began as ``make signoff THREADS=8 SIGNOFF_CORES=10`` on a clean clone of
commit 0cf167a with ``build/`` an empty link. Four faults came up on the way, and each time the checkout was
fast-forwarded to the commit that fixed it and ``make signoff`` was run again in the same build folder, which rebuilt
from the first stage whose inputs had changed. No stage that ran before a fast-forward reads a file that the later
commits change, so the databases are those of commit 696f213, but the run is not one ``make signoff`` from a clean
checkout, and the top did not pass sign-off. Release 1.0 stays the signed-off release.

=========  ==========================================  ==========================================================
Commit     Where make restarted                        Fault that led to the commit
=========  ==========================================  ==========================================================
0cf167a    clean clone, empty build folder             none
d5af63c    ``4_3_trunk``                               global route stopped on the first patch of the trunk's wire
                                                       (the decoder's rectangle call cannot be made from Tcl)
455ad51    ``5_2_route``                               none new; the ECO stage's and the swap stage's fixes from
                                                       run T12 went in before those stages ran
489467b    ``5_5_swap``                                the swap stage left hold at -2.9 ps at FF
                                                       (``cand_data[96]``)
696f213    ``5_5_swap``                                sign-off found one pin at 350 ps of slew at SS
=========  ==========================================  ==========================================================

The flow
--------

The trunk stage routed both trunk nets alone with no marker. Global route took 57 seconds with no overflow, against
9 minutes at T12, once the clock layers were set back to M5 to M7. Detailed routing reached no marker after its sixth
iteration (31 minutes). The ECO stage removed no clock delay buffer, and its reroute ended with no marker::

    before ss: setup -12.8 ps, hold -1.5 ps
    before ff: setup 193.5 ps, hold -6.0 ps
    repaired ss: setup 6.8 ps, hold 12.7 ps
    repaired ff: setup 193.5 ps, hold 2.9 ps
    eco: 15 threshold-voltage swaps, 8 resized, 29 inserted (21 delay cells, 0 of them at leftover endpoints), 0 removed
    after ss: setup -3.0 ps, hold -0.1 ps
    after ff: setup 187.6 ps, hold -4.7 ps

The swap stage then took setup to +11.0 ps with the partition's swaps, and hold from -7.2 ps (the constraints read on
the extraction) to +3.0 ps by faster clock buffers on the candidate buffer's capture branch, and one BUFx2 at the
south edge to a faster flavour for slew (350.2 to 311.8 ps at ``u_cand_buffer/held_data[17]``). It made 11 swaps, and
every one kept its cell.

Sign-off
--------

``SIGNOFF PASS tci_part: 28 passed``. ``SIGNOFF FAIL tci_top (not signed off): 27 passed; failed: routing, drc``.
Both failures are one shape::

    fail rules/Corner_Spacing/M3: 1 ... clk_trunk_out and u_part_se_clock_partition_delay15667 at 144.171 41.946 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (144.17, 41.95) in tci_top

It lies between the trunk's via stack at ``u_part_se_clock`` and the net from that buffer to the partition delay
buffer placed beside it by the balance. Run T12 had the same corner at the same place, and the router reported no
marker there in either run. The held trunk's copies on M3 and M4 are now grown by M3's corner spacing, so that the
router keeps other nets off them (commit 7068349). Run T13 rebuilt the top from the trunk stage with that change, at
7 threads: detailed routing and the ECO stage's reroute ended with no marker, the swap stage left setup at +10.1 ps
and hold at +3.2 ps on the flow's extraction, and sign-off's routing check (6 of 6) and DRC check (3 of 3, on 111 of
551 windows) passed on its final files. The rest of sign-off has not run on T13.

Every other check passed. Against release 1.0 (run R1):

===================================  ===========================  ===========================
Figure                               Release 1.0 (R1)             R3
===================================  ===========================  ===========================
top setup at SS                      +3.6 ps                      +11.0 ps
top hold at SS / TT / FF             +14.6 / +8.0 / +1.1 ps       +19.2 / +10.9 / +3.0 ps
flat setup at SS / hold at FF        +3.6 / +1.0 ps               +11.0 / +0.8 ps
clk port skew at SS                  30.6 ps                      40.0 ps
register clock slew at TT            42.0 ps                      43.0 ps
max slew at SS                       308.7 ps                     315.4 ps
static drop VDD / VSS                1.23% / 0.92%                1.28% / 0.92%
power on the workload at SS          129.48 mW                    129.4 mW
===================================  ===========================  ===========================

The flat run's hold at FF is 0.2 ps below release 1.0's and the port skew 9.4 ps higher (worst at
``u_grid_loader/held_data[59]``, 40 ps after the port registers' mean). Their causes were not traced. The scan shift
simulation passed on all 8 chains (12,901 scan flops, every one on a chain), the targets script passed 7 items and the
four-state reset check 11 outputs.

``make handoff`` on R3 wrote every view, found four partitions, 16 grid SRAMs and 2 candidate buffers in the GDS, and
the model check passed all 33 rows: the model lay within -1.3 to +6.6 ps of the flat slack outside the scan group
(+33.1 ps at ``scan_out[0]`` hold, the listed limit). Its negative control did not fail, because the raised pin,
``grid_data[96]``, no longer set the grid group's worst setup (``grid_last`` did), so the hand-off stopped there. The
control now raises the worst grid input, read from the model's report, by 20 ps. Run by hand on R3's files with a
15 ps raise, it failed as it must (-9.3 ps against the band's -8). Sign-off's ``--record`` wrote R3's top figures into
the clone's ``runs/signoff.csv``, which is not committed, since the top is not signed off.
