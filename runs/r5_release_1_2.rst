R5: release 1.2, the AXI4-Lite error responses as a functional ECO
===================================================================

Release 1.2 adds the AXI4-Lite error responses to release 1.1's finished layout. A read of an undefined word now
completes with SLVERR and zero data, and a write to an undefined or read-only word with SLVERR and no effect. The
change is in ``tci_axi_regs`` alone: two registers (``write_error`` and ``read_error``), set with the response's valid
from the address decode and cleared with it, drive bit 1 of ``s_axi_bresp`` and ``s_axi_rresp``, which release 1.1
tied low. The partition does not change.

Run E1 built and checked the ECO stages on run R4's build of release 1.1, which is the start that make builds from
commit accdd68 (the partition's netlist and DEF of a fresh start build, made while the flow was written, were
byte-equal to R4's). Run R5 is the release run: a fresh clone of commit 193e1f0, with ``build/`` a link to an empty
folder, built and signed off by one command at 8 threads, then signed off again with the release bars and handed
off::

    make signoff THREADS=8 SIGNOFF_CORES=10
    signoff run signoff/tci_part.toml --release -j5 --out build/signoff/release_tci_part
    signoff run signoff/tci_top.toml --release -j10 --out build/signoff/release_tci_top
    make handoff THREADS=4

The ECO
-------

The stages are in ``flow/eco.mk`` and run in this order:

=================  =====================================================================================================
Stage              Work
=================  =====================================================================================================
``start``          release 1.1 built from commit accdd68 by its own make in ``build/start/tree`` at 8 threads; its
                   partition folder linked as ``build/tci_part`` and its files' checksums kept
``1_synth``        the new RTL synthesised by the top's own settings; this netlist is sign-off's ``files.synth``
``7_0_cones``      registers that the start lacks, found by name in the new netlist, and the fan-in cones of their
                   inputs and of the outputs that they reach, back to registers, macros, partitions and input ports;
                   synthesis buffers inside a cone are not copied
``7_2_route``      the cones copied into the start's routed database under new names (the registers keep theirs, as
                   scan flip-flops), the outputs moved from their tie cells, which are then swept, the new cells placed
                   at their pins' centre and legalized with every other cell locked and fillers removed only around
                   them, the registers hung on a free ``axi_clk`` leaf and put into chain 0, and the touched nets
                   routed again, globally and in detail, with the clock trunk held on its rule
``7_3_repair``     extraction, then slew and setup repair with the start's cells held, and hold mended at the patch's
                   own endpoints to 15 ps; the delay cells legalized and routed as above
``7_4_final``      final database, netlist, SPEF and constraints, then the GDS with the partition merged
=================  =====================================================================================================

An input port's net in a cone is taken after the chain of input buffer and hold delay cells that the flow put at the
port, so the patch sees the port as the start's logic does. On E1's first pass the cones took ``s_axi_bready``,
``s_axi_rready``, ``s_axi_awvalid`` and ``s_axi_arvalid`` straight from the port, ahead of such a delay cell, and
sign-off's electrical check failed its ``port_buffers`` item on those four ports. The new registers' scan enable
comes from the branch of the enable's buffer tree that serves the next register of the chain; taken from the port,
it missed hold by 47 ps at SS on E1's first pass. The resizer's own hold repair took the start's endpoints under its
margin as well and stopped on an input port (RSZ-3009 at ``cand_data[96]``), so hold is mended only at the patch's
endpoints. With a margin of 5 ps the flow left the new path from ``s_axi_bready`` at +4.4 ps at TT in sign-off,
against release 1.1's worst of +11.3 ps, and the margin is 15 ps; the new registers' inputs keep over 500 ps of
setup at SS. Release 1.1's swap stage, run after the repair on E1, swapped a clk tree buffer of the start
(``clk_tap5``) for 0.6 ps of hold at FF, so the ECO has no swap stage.

E1's patch::

    start ss: setup 10.1 ps, hold 20.7 ps
    start ff: setup 193.9 ps, hold 2.9 ps
    eco: 37 cells added (2 registers), 2 removed: tci_top_1 (TIELOx1_ASAP7_75t_R), tci_top_3 (TIELOx1_ASAP7_75t_R)
    clock: 9 free axi_clk registers on 2 leaves, mean arrival 481.2 ps at SS
    scan: 2 registers put into chain 0 ahead of u_axi_regs/s_axi_rvalid$_SDFFE_PN0P_, enable from net12629
    route: 68 nets touched, wires of 31 destroyed
    route: 0 routing markers, 0 antenna violations after 0 repair rounds
    before ff: setup 193.8 ps, hold 3.0 ps
    repair: 1 delay cells at the patch's hold endpoints
    after ss: setup 10.1 ps, hold 20.9 ps
    after ff: setup 193.8 ps, hold 3.0 ps

The detailed router reads the whole die on every run, so each incremental route took 13 to 15 minutes at 8 threads
however few nets it had, most of it in its first pass over every region.

E1's sign-off
-------------

E1 was signed off by check, not by a full make. A full run of the top on the first pass gave PASS in every check
but three: ``port_buffers`` (above), ``levels`` (that copy had no run of the partition) and ``record`` (with no
partition run, the power of the four partitions was missing, 16.3 mW against 129.44 mW). On the final code, the
structure, frozen, equivalence, electrical and slack checks all passed:

===========================  ==============================  ==============================
Figure                       Release 1.1 (R4)                E1
===========================  ==============================  ==============================
setup at SS                  +10.1 ps                        +10.1 ps (the same lane path)
hold at SS / TT / FF         +20.5 / +11.3 / +2.7 ps         +20.7 / +11.4 / +2.9 ps
frozen                       -                               38 cells added, 2 removed, 0 resized, 0 moved,
                                                             79 nets rerouted
wire length                  331,447.8 um                    331,712.7 um (+264.9 um, +0.08%)
===========================  ==============================  ==============================

R5, the release run
-------------------

``make signoff`` started at 01:02 and ended at 03:59 (2 h 57 min), exit 0. The run of E1's last checks and a CI run
shared the machine with it for its first hour. Sign-off found no locked limits beside the clone in make's runs, so
their lock check was not applicable; a link to them was then put beside the clone, and the two release runs found
the limits and passed their lock check. Nothing was changed in the clone between the commands, and ``git status`` showed
only ``runs/signoff.csv``, which make's sign-off rewrites with ``--record``.

=====================================  ==========  ==============================================================
Step                                   Time        Notes
=====================================  ==========  ==============================================================
start: release 1.1's partition         22 min      stage times, synthesis to final files, then its views
start: release 1.1's top               90 min      synthesis to final files, as R4 (92 min)
ECO, synthesis to final files          29 min      synthesis 1.2 min, patch and route 15.5 min, repair 10.9 min,
                                                   final files 1.4 min
sign-off and project checks            32 min      ``tci_part`` and ``tci_top`` at -j 10, flat timing, scan shift,
                                                   targets, reset check, partition check, ECO report
``tci_part`` release sign-off          13 min      -j 5, beside the top's make run and release run
``tci_top`` release sign-off           23 min      -j 10
``make handoff``                       9 min       4 threads, beside the top's release run
=====================================  ==========  ==============================================================

The start's DEF and netlist of both levels are byte-equal to run R4's, so the start is release 1.1 as signed off.
The patch, the clock leaf, the scan insertion and the repair are E1's, line for line:
38 cells added, 2 tie cells removed, 0 resized, 0 moved, 79 nets rerouted (sign-off's frozen figures), and from
``make eco-report``::

    wire length 331447.8 um in 42230 nets
    wire length 331712.7 um in 42266 nets
    wire length change +264.9 um (+0.0799%)
    start top build, synthesis to final 5393 s (89.9 min)
    ECO, synthesis to final 1745 s (29.1 min)

Verdicts
~~~~~~~~

=====================================  ===================================================================
Check                                  Verdict
=====================================  ===================================================================
``tci_part``, make's run (--record)    SIGNOFF PASS, 27 passed; not applicable: lock, frozen, antenna,
                                       rebuilt, levels, faults, record
``tci_top``, make's run (--record)     SIGNOFF PASS, 29 passed; not applicable: lock, antenna, rebuilt,
                                       faults, record
``tci_part``, --release                SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
                                       levels, faults
``tci_top``, --release                 SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
flat timing                            PASS: setup +10.1 ps at SS, hold +24.2 ps at SS and +0.6 ps at FF,
                                       func and shift
scan shift                             PASS: 8 chains at each level; 12,903 scan flops at the top, chain 0
                                       of 1,617 (580 of them on ``axi_clk``)
targets                                7 of 7 passed
four-state reset check                 11 of 11 passed
``make part-release-check``            PASS, 10 files of release 1.1's partition
``make handoff``                       every view written; GDS check passed (4 partitions, 16 grid SRAMs and
                                       2 candidate buffers); model check 33 of 33 rows, the model within
                                       -1.3 to +6.7 ps of the flat slack outside the scan group; the raised
                                       model failed as it must (-14.3 ps against -8)
=====================================  ===================================================================

Margins against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ===============  ===============
Figure                        R4 (1.1)         R5 (1.2)
============================  ===============  ===============
top setup at SS               +10.1 ps         +10.1 ps
top hold at SS / TT / FF      +20.5 / +11.3    +20.7 / +11.4
                              / +2.7 ps        / +2.9 ps
flat hold at FF               +0.6 ps          +0.6 ps
clk port skew at SS           39.5 ps          39.4 ps
axi_clk port skew at SS       18.7 ps          19.4 ps
max slew at SS                313.0 ps         313.0 ps
power, workload at SS         129.44 mW        129.44 mW
drop VDD / VSS                1.28% / 0.92%    1.28% / 0.92%
============================  ===============  ===============

No margin of release 1.1 is lost. The top's worst hold at FF is still ``cand_data[96]`` into the candidate buffer, at
+2.9 ps against +2.7 ps: the patch's hold delay cell and reroute sit at the south end of the spine, and the 0.2 ps
comes from the small change in loading of the shared nets nearby (not traced further). The ``axi_clk`` skew grew by
0.7 ps with the two sinks added to the leaf, against its limit of 100 ps.

Bench and mutants
~~~~~~~~~~~~~~~~~

The bench run ``axi_errors`` and the changed runs ``axi`` and ``reset_both`` fail on release 1.1's RTL, each on
``bresp 00, expected 10``, and pass on release 1.2's, on the RTL and (sign-off's gatesim) on both netlists. Sign-off's
mutant check gave the same figures before and after the change: 30 of 30 caught over all modules and 19 of 20 in
control logic, with one survivor in both, release 1.1's ``state == BATCH`` stuck at 1 in the batch control. Its default
draw put no mutant in the new response logic. Two other draws (``--seed 2`` and ``--seed 3``, run while the bench was
written, not at R5) drew one there, the read decode stuck at 1, which run ``axi`` caught. Three faulty copies of
``tci_axi_regs`` were also run through the bench once, by hand, and each failed it: the write error register without
its reset (caught by ``axi_errors`` only), the read error register set after a response (four runs) and a narrowed
LATENCY decode (``axi`` and ``axi_errors``). Coverage stayed at 100% of lines and branches.

Pictures
~~~~~~~~

``r5_top_routed.png`` is the routed top of R5 (``make top-routed-picture``) and ``r5_eco_patch.png`` the south end of
the spine with the 38 new cells highlighted in green and the wires hidden (``make eco-picture``).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The incremental global routes print no overflow, so none is given for the ECO. The ECO was not compared with a fresh
implementation of the new RTL, which is not this release. The bench does not test a reset in the exact cycle of a
response handshake, nor strobes other than all, none and byte 0 on an erroring write.
