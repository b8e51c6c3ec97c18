T7: top sign-off and supply grid
================================

This record covers the first full sign-off of the routed top (run T6's database), the flat timing, the top's scan shift
simulation and the targets on it, and run T7, which rebuilt the top from its clock tree with the repair of run T6b
(``make top-final``, 8 threads). It also covers the supply grid and bumps that the drop analysis called for; they are
in the flow, but no routed top has them yet.

Sign-off of run T6
------------------

``signoff run signoff/tci_top.toml -j 6`` on T6's routed database took 50 minutes (mutants 20, the rule deck 4). The
checks that had stood in ``signoff/pending`` as "not run" passed: antenna, placement, size, grid, crossings,
parasitics, corners, macros, LVS, routing, power (129.1 mW), exceptions, constrained, SDC, gate simulation, DRC (the
deck on 107 of 532 windows, no marker outside the rules that stock blocks break) and levels. coverage, bench, mutants
and goals passed as before (733 batch cycles). What failed, by class:

- ``ir``: 6.48% on VDD (40.8 mV at ``u_part_se``) and 5.15% on VSS, against 2.5%. See below.
- ``slack``: setup -84.8 ps at SS (35 endpoints, the worst ``scan_in[1]`` to a response crossbar register), output
  setup -25.8 ps (``u_part_ne/scan_out[3]`` to ``scan_out[3]``), hold -29.6 ps at SS (one endpoint, from a candidate
  buffer's read data) and -6.8 ps at FF (21 endpoints, from ``u_part_se`` into the response crossbar).
- ``electrical``: 242 pins over the 320 ps slew limit at SS (worst 676 ps on ``u_axi_regs/_2743_/C``), one hold
  cell 1.3 fF over its capacitance limit. The nets cross the candidate buffers (x 123 to 156 um): an AND2x4 in the
  AXI registers drives 13 loads on both sides through 50 fF of wire.
- ``clocks``: port skew 75 ps at SS against 50 (25 of 546 port registers) and a clock slew of 143 ps at TT against
  60 at 46 registers of the candidate buffers, whose leaf buffers the legalizer had pushed to the far side of a
  candidate buffer (see T6b).
- ``structure``: the constant AXI response bits and the unread byte offset bits. Both are intended and are now listed
  under ``[[allow]]``; a rerun of structure passed.
- ``equiv`` and ``rtl``: 32 of 1,474 macro inputs differ, all of them the partitions' ``scan_in`` pins, which the RTL
  ties to 0 and the flow rewires into the top's chains. ``[[inserted]]`` names only top-level ports ("matches no port of
  the final netlist" when given ``u_part_*/scan_in*``), so these stay open under a 'tool:' row, and the top's scan
  shift simulation stands in. rtl also left 93 registers undecided "with differences elsewhere".

Flat timing, scan shift and targets on run T6
---------------------------------------------

``make flat-timing`` with T6's netlist and SPEF and the P4 partition (four sessions, 168 to 218 s each)::

    func_ss   setup wns -87.7 tns -642.2 violators 37   hold wns -29.6 tns -29.6 violators  1   FAIL
    func_ff   setup not checked                         hold wns -10.4 tns -96.2 violators 29   FAIL
    shift_ss  setup wns 4499.7                          hold wns -29.6                          FAIL
    shift_ff  setup not checked                         hold wns -10.4 tns -96.2 violators 29   FAIL

The FF hold misses are the response paths out of ``u_part_se``: the top's capturing registers arrive 88.9 ps after the
partition's launching ones at FF (386.2 against 297.3 ps mean), against 4 to 58 ps for the other partitions. Flat hold
at FF reads 3.6 ps worse than the top's own sign-off on the views (-10.4 against -6.8 ps).

``make scan-shift-top`` on T6's netlist: 8 chains passed (44 s), each through the top's flops (886 to 890) and chain k
of all four partitions (173 to 177 each). ``make targets``: 7 passed; the top's signal shapes are all on M7 or below,
SLVT 1.9%, channels 2.28 um.

Drop analysis
-------------

The sign-off's drop analysis feeds each net at the bump points of ``signoff/tci_top_bumps.toml`` and takes each
partition's 28.29 mW from its own run. Its current file shows where the drop came from: each partition gave up its
current at the centre of each of its 17 M6 supply pin shapes a net, each a strap across the whole partition, so all of
it entered the top's grid through the one M7 strap beside the centre line (up to 5.8 mA through one V6 array), and the
east partitions, whose centre lies 1.9 um from an M7 strap of VDD against 0.6 um in the west, dropped 12 mV more.

A new early drop run, ``make top-early-ir``, analyses the top's grid before placement with the macros' power only
(each partition at its recorded power, each candidate buffer at 2 mW), fed at the bump file's points, and fails above
2.5%. On T6's grid it read 6.39% on VDD (40.3 mV), against sign-off's 6.48% on the routed top. The partitions draw
nearly nine tenths of the top's power, so it sizes the upper grid long before the top is routed. Each step, on the
floorplan of run T7:

===================================================  ===========  ===========
Grid                                                 VDD          VSS
===================================================  ===========  ===========
M8 and M9 1.6 um every 25 um, quarter-tile bumps     6.39%        5.12%
M8 and M9 2.0 um every 12.5 um                       3.33%        3.54%
and bump columns symmetric about the die's centre    3.07%        2.94%
and the partition's supply pins in 5.4 um pieces     0.68%        0.77%
===================================================  ===========  ===========

M7 is at its widest allowed width (0.544 um) and M8 at its maximum width (2.0 um), so the straps were doubled in
number. The bumps stay one VDD and one VSS in each 50 um tile of the 6 x 4 array; both now sit on the tile's
north-south centre line, so that their columns stand symmetric about the die's centre. The pieces of the partition's
supply pins abut, and pdngen put the same vias on them (1,240 V6 vias on VDD with whole straps and with pieces). The
partition's own grid joins every M6 strap to every M7 crossing, so its current does enter along the straps.

The check of ``make top-early-ir`` (both nets at most 2.5%) was run on the logs of the first and last rows: it failed
on T6's grid and passed on the new one. These changes rebuild the top from its floorplan. Run T7 was already routing with the old grid, so its drop is still
the old grid's, and the next top run takes the new one.

Run T7
------

Run T7 took the top from T6's placement (the same placement, rebuilt at 8 threads) through a new tree with T6b's
repair and two changes:

- The tree builder had put eight leaf buffers of the candidate buffers' gated clocks over a candidate buffer, and
  legalization pushed them to its east side while their registers lay on the west, 35 to 40 um away. The tree stage
  now moves a clock buffer that lies over a candidate buffer to its loads' side before legalization (32 buffers
  moved). The 394 ps clock slew of T6b at the candidate buffer's registers is gone.
- Repair at global route keeps 20% of slew and capacitance margin, since extraction read slews 16 to 17% above global
  route's at T6 (676 against 581 ps, 393 against 336 ps).

The tree's repair ended at -13.8 ps of setup and -1.3 ps of hold. Global route (3,235 s, 0 overflow) read -954 ps of
setup and -161 ps of hold before repair, against -466 and -126 ps at T6b, and its two repair rounds left -56.4 ps and
-66.1 ps. Its worst slew was a clock net: ``clkbuf_4_7__f_clk_regs`` at (164, 107) um drives six leaf buffers beside
it and ``clkbuf_leaf_162_clk_regs`` at (168, 57) um, 50 um south, through 71 fF of wire (493 ps of slew at the leaf's
input). The tree is the same as T6b's there, so global route's path for that net is what changed.

Detailed routing went 22,575, 5,581, 4,758, 359 and then to 0 markers (8,526 s). The flow's extracted timing::

    corner ss setup -112.4 ps (tns -929.6), hold -77.3 ps (tns -77.3)
    corner ff setup 112.3 ps (tns 0.0), hold -61.6 ps (tns -4786.5)

``signoff run signoff/tci_top.toml --record -j 10`` on T7 (with the bump points of its own grid) took
31 minutes and ended SIGNOFF FAIL, with 23 checks passed, six open and one stale pending row (record). Placement,
size, grid, design, structure, parasitics, corners, macros, crossings, coverage, LVS, bench, routing, power
(129.2 mW), exceptions, constrained, SDC, gate simulation, mutants, DRC (107 of 532 windows, no marker outside the
rules that stock blocks break) and levels passed. Open:

- ``slack``: setup -61.0 ps at SS (75 endpoints, the worst ``grid_last`` to ``u_batch_ctrl/grid_ready``), output
  setup -90.5 ps (``u_part_ne/scan_out[6]``), hold -77.3 ps at SS and -23.9 ps at TT (from the candidate buffer's read
  data to ``u_fetch/point_off_grid``) and -61.6 ps at FF (287 endpoints, the worst from a latency monitor into a
  lane's scan input).
- ``electrical``: 17 pins over 320 ps of slew at SS (242 at T6), the worst 479 ps at ``clkbuf_leaf_162_clk_regs/A``.
- ``clocks``: port skew 180 ps at SS (309 of 546 port registers over 50 ps) and clock slew 189 ps at TT at 8
  registers.
- ``ir``: 6.48% on VDD and 5.15% on VSS, the old grid's.
- ``equiv`` and ``rtl``: the 32 rewired partition ``scan_in`` pins, and 92 registers undecided in rtl.

Flat timing on T7 (``make flat-timing``)::

    func_ss   setup wns -114.0 tns -1325.2 violators  80   hold wns -77.3 tns   -77.3 violators   1   FAIL
    func_ff   setup not checked                            hold wns -61.6 tns -5176.0 violators 307   FAIL
    shift_ss  setup wns 4459.8                             hold wns -77.3                            FAIL
    shift_ff  setup not checked                            hold wns -61.6 tns -5176.0 violators 307   FAIL

Its clock table shows the cause of the hold misses: the top's registers that capture the responses of ``u_part_se``
and ``u_part_sw`` arrive 134 and 160 ps after the partitions' launching registers at SS (690.5 and 714.1 ps mean
against 556.1 and 554.6 ps), and 148 and 185 ps at FF, while the north partitions' are within 21 ps. The top's clk
registers spread from 212.8 to 791.3 ps at SS. These registers stand in the strips beside the candidate buffers, and
their clock nets, held to M5 to M7, cross and skirt the buffers. At placement the tree had brought every gated group
within 15 ps of the free registers.

``make scan-shift-top`` on T7's netlist: 8 chains passed (55 s).

Diagnosis and next steps
------------------------

- Clock: the response-capture registers beside the candidate buffers are clocked 130 to 190 ps late once routed, and
  hold repair at global route stops within its setup margin. Either the clock nets there need routes that the tree's
  estimate foresaw (a trunk along the strips on M6 and M7, or a non-default rule), or the tree needs balancing again
  on global route's parasitics before the last repair.
- Port skew rose from 75 ps (T6) to 180 ps at SS: the candidate buffer's beat registers, whose leaf buffers the tree
  stage now keeps on their side of the candidate buffer, are clocked at 693 ps against a mean of 513 ps for the port
  registers. The paths were not traced in this session. The likely cause is that moving the buffers took away the
  slew but not the long wire: their feed from the tree's upper level still crosses the candidate buffer, now ahead of
  the leaf buffer instead of behind it, and the gated branch's balancing at placement did not see the routed detour.
- The candidate buffer's read data reaches ``u_engine/u_fetch/point_off_grid`` 77 ps too early at SS: the buffer is
  clocked at 220 ps from the trunk, the register at 622 ps behind four balancing buffers at its gate.
- The grid and bumps of this record, and the partition abstract's supply pins in pieces, wait for the next top run.
