R4: release 1.1, one make signoff from a clean checkout
=======================================================

Run R4 is the release run of release 1.1. It is a fresh clone of commit accdd68, with ``build/`` a link to an empty
folder, built and signed off by one command at 8 threads, then signed off again at both levels with the release bars,
and handed off::

    make signoff THREADS=8 SIGNOFF_CORES=10
    signoff run signoff/tci_part.toml --release -j5 --out build/signoff/release_tci_part
    signoff run signoff/tci_top.toml --release -j10 --out build/signoff/release_tci_top
    make handoff THREADS=4

The two release runs have output folders of their own, so that they did not empty the ones of make's runs, and ran
side by side once make had ended; ``make handoff`` started when the partition's release run ended and ran beside
the top's. Sign-off found the locked limits, so its lock check ran in every run and passed.
Nothing was changed in the clone between the commands, and ``git status`` showed only ``runs/signoff.csv``, which
make's sign-off rewrites with ``--record``.

An earlier start of the same commit on the machine before this one was stopped with that machine in the top's ECO
stage. Its build folder went with the machine, none of its figures are used here, and R4 began again from an empty
folder.

Time
----

``make signoff`` started at 17:19 and ended at 19:38 (2 h 19 min), with no other build on the machine.

=====================================  ==========  ==============================================================
Step                                   Time        Notes
=====================================  ==========  ==============================================================
``tci_part``, synthesis to views       23 min      detailed route 14 min
``tci_top``, synthesis to final files  92 min      trunk 3 min, global route 11 min, detailed route 29 min, ECO
                                                   stage 30 min, swap stage 2 min
``tci_part`` sign-off (make)           6 min       -j 10
``tci_top`` sign-off (make)            17 min      -j 10
project checks                         2 min       flat timing, scan shift, targets, reset check
``tci_part`` release sign-off          10 min      -j 5, beside the top's
``tci_top`` release sign-off           19 min      -j 10
``make handoff``                       7.5 min     4 threads, beside the top's release run
=====================================  ==========  ==============================================================

The flow
--------

The trunk stage routed both trunk nets alone on M6 and M7 at 0.16 um width and 0.072 um spacing, with the trunk's
loads (other than ``clk_trunk`` itself) reached between 98.7 and 109.1 ps at SS, and held them as fixed shapes from there on. Global route ended with
no overflow on any layer (22.8% of the resource used), and its repair took setup from -39.7 to +5.3 ps and hold
from -10.1 to +8.5 ps. Detailed routing ended with no marker. The ECO
stage removed no clock delay buffer, and its reroute ended with no marker::

    before ss: setup -8.8 ps, hold -2.5 ps
    before ff: setup 193.7 ps, hold -6.6 ps
    repaired ss: setup 5.1 ps, hold 12.6 ps
    repaired ff: setup 193.7 ps, hold 2.7 ps
    eco: 18 threshold-voltage swaps, 5 resized, 35 inserted (27 delay cells, 0 of them at leftover endpoints), 0 removed
    eco: 0 routing markers, 0 antenna violations after 0 repair rounds
    after ss: setup -3.7 ps, hold -4.8 ps
    after ff: setup 192.9 ps, hold -7.9 ps

In the final DEF both trunk nets carry the rule ``clock_trunk`` (0.16 um width and 0.072 um spacing on M6 and M7).
``clk_root_out`` has 68.4 um of wire on M7 and 12.5 um on M6, ``clk_trunk_out`` 155.3 um on M7 and 39.6 um on M6, all
at the rule's width with no taper; the remaining 3.9 um, on M2 to M5, are the via stacks' landings at the buffers'
pins, at the default width (read by a one-off count of the DEF's segments, not by a check of the flow).

The swap stage then made 32 swaps of threshold voltage or flavour, each keeping its cell and footprint, and left
setup at +10.1 ps and hold at +3.2 ps on the extraction. These are the figures that run T13 reached from the trunk
stage on, and sign-off below reads the same slack as T13's preview did.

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
flat timing (``make flat-timing``)     PASS: func and shift, SS setup +10.1 ps and hold +24.2 ps, FF hold
                                       +0.6 ps, no violator
scan shift (``make scan-shift``)       PASS: partition 8 chains (1,412 scan flops); top 8 chains through
                                       all four partitions (12,901 scan flops, every one on a chain)
targets (``make targets``)             7 passed, 0 failed
four-state reset check                 11 passed, 0 failed
hand-off (``make handoff``)            every view written; GDS check 4 of 4; model check 33 of 33 rows,
                                       and its negative control failed as it must
=====================================  ===================================================================

Figures
-------

Against release 1.0 (run R1). The partition's figures are those of release 1.0, since its design and flow did not
change; the table gives the top's.

===================================  ===========================  ===========================
Figure                               Release 1.0 (R1)             Release 1.1 (R4)
===================================  ===========================  ===========================
top setup at SS                      +3.6 ps                      +10.1 ps
top hold at SS / TT / FF             +14.6 / +8.0 / +1.1 ps       +20.5 / +11.3 / +2.7 ps
flat setup at SS / hold at FF        +3.6 / +1.0 ps               +10.1 / +0.6 ps
clk port skew at SS (limit 50 ps)    30.6 ps                      39.5 ps
register clock slew at TT (60 ps)    42.0 ps                      41.3 ps
max slew at SS (320 ps)              308.7 ps                     313.0 ps
static drop VDD / VSS                1.23% / 0.92%                1.28% / 0.92%
power on the workload at SS          129.48 mW                    129.44 mW
top cells with taps, SLVT share      44,426, 2.6%                 44,020, 2.7%
wire length                          332,453 um                   331,448 um
===================================  ===========================  ===========================

The top's setup path at SS runs from a lane's ``release_slot`` to the result merge's ``output_beat[22]``; its hold
at FF is at ``cand_data[96]`` into the candidate buffer's held register. The partition reads setup +16.3 ps at SS,
hold +27.6 / +15.8 / +1.0 ps at SS, TT and FF, 38.2 ps of port skew, 58.1 ps of register clock slew at TT and
0.38% of drop, as in release 1.0. The targets script read 57.6% utilization and 1.4% SLVT in the partition.

What moved against release 1.0
------------------------------

Two figures are worse than release 1.0's, and both meet their limits.

*Flat hold at FF, +0.6 ps against +1.0 ps.* The worst path is the same in both releases: a scan shift path inside a
partition, from ``u_bank0/u_cost/scale_block`` to ``u_bank1/read_cell[1]`` (``SI``), now in ``u_part_nw`` (R1's worst
was in ``u_part_ne`` at +1.0 ps, with ``u_part_nw`` at +1.2 ps). The data path is the same cells and wires. Launch
and capture clocks part at the partition's ``clk`` pin, so every delay above that pin cancels in the reconvergence
credit, and the slack moves only with what happens below it. In release 1.1 the balance places the partition's delay
buffer after the trunk's partition tap instead of ahead of it, so a BUFx4 now drives the partition pin, at 25 to
26 ps of slew against 9.5 ps in release 1.0. The launch branch's first buffer inside the partition (``clkbuf_0_clk``,
six loads) and the capture branch's (``delaybuf_9_clk``, one load) start from that slew, so the change below the pin
is where the 0.4 ps went; the branch delays of release 1.0 were not compared buffer by buffer. The other three
partitions have the same path at +1.1 ps (``u_part_se``) and +1.3 ps (``u_part_sw``). A stronger delay buffer at the
partition pin would bring the slew back; it is not in this release.

*Port skew of clk at SS, 39.5 ps against 30.6 ps.* The latest port register is the same in both releases,
``u_grid_loader/held_data[59]`` (508.2 ps against a mean of 468.8 ps). It sits on the grid loader's gated held-data
subtree, whose leaf stage takes 56 ps against 32 ps for its sibling. In release 1.1 the balance added a delay buffer
ahead of that gate's ICG and moved a tap's delay behind the tap, so the ICG's output is 8 ps later (304.6 against
296.6 ps) while the mean stays near 469 ps. The trace was made on run T13's database, whose sign-off
clock figures equal R4's (the same register at 508.2 ps, mean 468.8 ps).

The max slew, 313.0 ps at the candidate buffer's ``held_data[17]`` input, is 4.3 ps above release 1.0's and 7 ps
under the limit. It is the pin whose slew the swap stage repairs by a faster BUFx2 at the south edge (record of R3).

Hand-off
--------

``make handoff`` wrote every view into ``build/handoff``: for the partition its LEF, Liberty at SS, TT and FF,
netlist, SPEF, mode SDCs (466 input and 224 output delays each), GDS, drop report and pin order table (346 signal
pins); for the top its netlist, SPEF, mode SDCs (674 input and 232 output delays each), LEF, GDS, drop report, the
Liberty model at SS, TT and FF with its check report, and the flat timing reports. The model's 341 input pins are limited to 100 ps of
transition, and 1,336 setup and hold values are derated, by at most +59.1 ps at SS (``s_axi_araddr[2]``). The GDS
check found ``tci_top`` alone as top cell, 4 placements of ``tci_part``, 16 grid SRAMs and 2 candidate buffers.

The model check compared each port group's worst setup and hold slack on the model with the flat run at SS, TT and
FF, and passed all 33 rows. Outside the scan group the model lay within -1.3 and +6.7 ps of the flat slack, against a
band of -8/+10 ps at SS, -6/+7 at TT and -5/+6 at FF. The scan group reads up to +32.9 ps above the flat run at
``scan_out[0]`` hold at SS (limit +36), where the model keeps one clock-to-output delay an edge, and +11.5 ps at
``scan_in[7]`` setup, where the partition views hold no derate (limit +19); both are the known limits of such a model
(integration notes, opening part). The negative control raised the worst grid input's setup (``grid_last``) by
20 ps in the SS model, and the check failed on it as it must: -14.4 ps against the band's -8.

Layout
------

The routed top of R4 is in ``r4_top_routed.png``, drawn from the final database by ``make top-routed-picture``.
