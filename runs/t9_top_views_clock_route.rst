T9: partition input transitions, candidate buffer clocks and a routable trunk
==============================================================================

Run T9 rebuilds the top from its floorplan on the T8 design with three changes, each found on run T8b's global route
or on T9's own detailed routing. The partition and the RTL are those of run T8b; the partition's views were written
again with the new transition limits. T9 was built by make at 6 threads to global route (the views, the placement and
the first tree, then T9b from the tree stage), and routed in detail at 14 threads, with no other run beside it.

Flat timing at T8b's global route
---------------------------------

The netlist and global route's parasitics of T8b were written from its database, and ``make flat-timing`` run on
them with the routed partition (SS and FF, both modes)::

    func_ss   setup wns     -64.4 tns       -101.7 violators      4   hold wns      24.3 ...   FAIL (setup)
    func_ff   setup not checked                                         hold wns       1.3 ...   PASS
    shift_ss  setup wns    4741.1 tns          0.0 violators      0   hold wns      24.3 ...   PASS
    shift_ff  setup not checked                                         hold wns       1.3 ...   PASS

All four misses were ``scan_in[k]`` into ``u_part_nw``, the first partition of each chain, whose pins lie about 150 um
from the south-edge ports. The top's input buffer drove the partition pin with a 279 ps edge, and the partition's own
input buffer behind it then took 264 ps to drive its 20 fF, where the top's timing on the views read +21.5 ps::

     1   34.6  279.2  101.3 1119.6 ^ input6929/Y (BUFx2_ASAP7_75t_R)
                                     u_part_nw/scan_in[0] (tci_part)
     1   20.2  170.8  264.1 1383.7 ^ u_part_nw/input2421/Y (BUFx2_ASAP7_75t_R)

The views give each input a single setup value (``-85.4 ps`` on ``scan_in[0]`` at SS) whatever the edge, so the top
never saw it. 928 partition input pins had edges over 40 ps at T8b, the worst 468 ps. The fix is at the views: each
input pin carries ``max_transition : 100`` in all three views, which the top's repair meets and sign-off checks as a
Liberty limit.

Clock slew at T8b's global route
--------------------------------

At TT on global route's parasitics, T8b's worst clock pins were::

    123.2  u_cand_buffer/g_buffer[0].u_sram/u_macro/clk
    122.6  u_cand_buffer/g_buffer[1].u_sram/u_macro/clk
     78.9  u_grid_loader/held_data[117]$_DFF_P_/CLK
     56.9  u_grid_loader/held_data[82]$_DFF_P_/CLK      (14 pins over 50 ps)

The candidate buffers' clock pins stand at the macros' north corners, 47 um north of their tap, and take 25 fF each;
the tap drove both over that wire. A buffer of the grid loader's gated clock stood in the channel between the macros
34 um south of its registers. The tree now feeds each macro from a BUFx12 beside its clock pin, and moves any buffer
of the built tree whose loads' centre is more than 15 um away to that centre (35 moved at T9b's tree) before keeping
clock buffers off the macros.

Run T9b to global route
-----------------------

The repair after the tree began at -190.5 ps of setup with 85 slew violations, mostly the partition inputs' new limit,
and ended at +8.0 ps of setup and +5.8 ps of hold. Global route: no overflow on M2 to M7, 407,527 um of wire; after
the balance on its parasitics and the last repair, +5.3 ps of setup and +6.1 ps of hold (SS and FF together), the
worst partition input edge 68.9 ps against 100, 41,390 cells. The stage took 19 minutes.

Clock arrival by region at global route, balanced again (ps at SS)::

    group             sinks     mean      min      max
    axi                 578    500.9    484.4    519.2
    buffers               2    405.4    404.7    406.0
    partitions            4    214.1    207.2    221.3
    region0 free        131    503.2    500.6    513.8
    region1 gated       964    507.7    484.7    520.2
    region3 free       1093    494.3    489.7    519.5
    region4 gated      1589    505.7    482.6    524.4
    region6 gated       418    501.2    478.9    522.3

The target was 496.0 ps; the candidate buffers stood at 405.4 ps, 9.4 ps later than their 100 ps lead wanted. At TT
on global route's parasitics the worst clock pin read 43.3 ps (``u_grid_loader/gw_addr[2]``), against 123.2 at T8b.

Flat timing at T9b's global route, func mode at SS only::

    func_ss   setup wns      -3.1 tns         -3.2 violators      2   hold wns      27.6 ...   FAIL (setup)

``scan_in[0]`` into ``u_part_nw`` now has +8.6 ps: its pin sees a 26.8 ps edge. The two misses are ``grid_last`` to
``u_grid_loader/grid_ready`` (-3.1 ps) and ``scan_in[2]`` into ``u_part_nw`` (-0.1 ps). The flat run counts the port
budgets from the mean arrival of every register, the partitions' included (514.9 ps at the reference pin), while the
top's own timing counts from its registers alone (469.3 ps by the sign-off helper on the same database), so an input
path has about 46 ps less in the flat run than in the top's.

Detailed routing
----------------

T9b's detailed routing, at 14 threads, went 17,549, 3,268, 2,561, 218, 110, 96, 83 and 83 markers after iterations 0
to 7, and was stopped: 53 of the last 83 were on the trunk nets ``clk_trunk_out`` and ``clk_root_out`` (42 M5 shapes
that must be rectangles and 21 M6 shorts beside the supply straps, where the double-width wires meet the taps), and 3
on a tree net with the tree builder's double spacing. The rules still serve the tree's wire estimate and global route;
run T9c routes every clock net in detail at the default width and spacing, inside the same guides. 225 of the tree
builder's nets and the two trunk nets lost their rule.

Run T9c, routed from the same global route with the clock nets at the default rule, went 16,921, 2,862, 2,279, 99,
34, 34 and 25 markers after iterations 0 to 6, and kept 25 through iteration 11, when it was stopped. All 25 lie on
M6 (one on M4) at the west edge of the two east partitions, which stand in MY at x = 187.110 um:

- 15 shorts between a crossbar net and the partition's M6 obstruction, 5 nm deep (x = 187.110 to 187.115), at the
  partition's M6 pins;
- 5 shorts and 5 spacing markers between such a net and a VSS strap of the spine.

The spine's M6 supply straps run from x = 103.920 to 186.952 um: 2.778 um short of the west partitions (x = 101.142)
but only 0.158 um short of the east ones. A net that reaches an east partition's M6 pin at the height of a strap has no
room to leave the strap's end, and the router can neither pass nor stop there. The straps are pdngen's core grid,
cut at the partitions. A trial of the grid stage alone, with the M5 straps centred in the spine (offset 5.184 um in
place of 0.3), moved the west ends to 103.404 um, at the first M5 strap, but left the east ends at 186.952 um: at the
west pdngen ends the M6 straps at the last M5 strap, at the east (the MY partitions) at the cut. The fix is in the
supply grid, by holding the spine's M6 straps back from both partition edges alike; it needs the top rebuilt from its
grid and was not made in this run.

Run T9d reroutes from the same global route with the route stage bounded at twelve iterations, which T9c shows to be
past the point where the markers stop falling.

Run T9d
-------

Run T9d is the route stage of commit 9ef2487 with the bound of twelve iterations (the next commit), at 14 threads. It
repeated T9c's counts exactly (16,921, 2,862, 2,279, 99, 34, 34, 25, then 25 to the end) and wrote its database with
the same 25 markers. The stage took 47 minutes. The ECO stage was not run, since its own routing would stall on the
same markers; the final database, netlist, parasitics and GDS were written by the final stage's script from the
filled database, by hand, so they are not what make builds.

On the flow's extraction (SS and FF loaded together)::

    corner ss setup -10.3 ps (tns -42.2), hold -8.7 ps (tns -20.9)
    corner ff setup 233.1 ps (tns 0.0), hold -14.8 ps (tns -198.0)

The setup misses are ``u_engine/g_lane[0].u_lane/release_slot`` to ``u_engine/u_result/output_beat`` (-10.3 ps);
the hold misses at SS are ``cand_data`` into the candidate port registers (-8.7 ps). Three pins exceed the 320 ps
slew limit at SS, ``u_cand_buffer/held_data[30]``, ``[40]`` and ``[32]`` (402, 357 and 326 ps).

The assembled GDS passed the project's check::

    PASS top cell         tci_top, expected tci_top alone
    PASS tci_part         4 placed, expected 4
    PASS fakeram_256x128  16 placed, expected 16
    PASS fakeram7_64x256  2 placed, expected 2

Sign-off was run on this database by check (``--only``, so no sign-off verdict):

- slack: open, 31 of 36 items. Setup -10.3 ps at SS in func (8 endpoints); hold -7.8 ps at TT and -14.7 ps at FF in
  both modes (3 and 13 endpoints), the worst ``u_grid_loader/beat[11]`` to ``u_grid_loader/gw_addr[7]``.
- electrical: open, 9 of 13 items: the three slew pins above at SS, one at TT (322 ps).
- lvs: fail, one short of VSS with three signal nets, the router's markers at the east partitions.
- routing: fail, the 25 markers. drc: fail, 2 markers of M6.AUX.3 (M6 may not bend) at (186.95, 28.54) um, at the
  same place; the deck ran on 111 of the die's 551 windows.
- clocks: every item passes; port skew 26.8 ps, clock slew 40.3 ps at TT, clock latency 466 ps.
- power: pass, 129.4 mW on the workload at SS (122.8 mW of it the macros, each partition at its own run's 28.29 mW).
- ir: the drop passes at 1.43% on VDD (9.01 mV, at ``u_grid_loader/hold15449``) and 0.92% on VSS, against 2.5%; the
  item failed only because the pending row for the drop no longer had a miss, and the row is removed.

Flat timing (``make flat-timing``) on the same files::

    func_ss   setup wns     -13.3 tns        -55.5 violators      9   hold wns       6.4 ...   FAIL (setup)
    func_ff   setup not checked                                         hold wns     -14.7 tns   -30.2 violators 3  FAIL (hold)
    shift_ss  setup wns    4733.7 tns          0.0 violators      0   hold wns       6.4 ...   PASS
    shift_ff  setup not checked                                         hold wns     -14.7 tns   -30.2 violators 3  FAIL (hold)

Every partition boundary is met in the flat run (hold at FF at least +41.9 ps into and out of each partition). The
misses are the top's own: ``grid_last`` to ``u_grid_loader/grid_ready`` (-13.3 ps), the lane-to-result paths above
and the grid loader's beat-to-address hold at FF.

The scan shift simulation (``make scan-shift-top``) on T9d's routed netlist found all 12,901 scan flops on a chain and
passed on all 8 chains; chain 0 runs through the partitions (177 flops each), 329 of the top's ``clk`` flops, the
lockup latch and the 578 ``axi_clk`` flops.

The hand-off scripts were run by hand on T9d's final files (``make handoff`` needs the ECO stage): the mode
constraints written to stand alone hold 674 input and 232 output delays in each mode; the top's LEF abstract has 457
pins (a first attempt, run while two other sessions read the same database, stopped with ORD-0007 and was not
traced; run alone it passed); the drop report gives VDD's worst node at ``u_grid_loader/hold15449``.

Next
----

- Hold the spine's M6 supply straps back from both partition columns alike in the supply grid, and rebuild the top
  from its grid; then run the ECO stage on the routed top for the setup, hold and slew misses above.
- The flat run's port budgets count from a later mean (all registers) than the top's own (its registers alone), so
  input paths that meet at the top can miss flat by up to about 46 ps (T9b's global route); ``grid_last`` to
  ``grid_ready`` does.
