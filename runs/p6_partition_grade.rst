P6: the partition at 0.9375 ns, a development build
===================================================

Run P6 built the partition from synthesis to its final files at the faster grade, at 8 threads, with the flow of
commit f8d0196 except for one setting: its hold repair after the clock tree and on global route kept no setup
margin. It is not a release. It was run beside the trial T14 to see what the clock tree and routing take from the
placed margin.

Stages
------

==============================  ===========  ==========  ===========================
Stage                           Setup (ps)   Hold (ps)   Cells (RVT / LVT / SLVT)
==============================  ===========  ==========  ===========================
placement repair                +40.0        -           12,048 (93.2 / 6.8 / 0.0%)
clock tree, before repair       -53.8        -81.8
clock tree, after repair        +4.6         +9.9        13,789 (92.3 / 7.5 / 0.3%)
global route, before repair     -34.7        -21.4
global route, after repair      -0.7         +10.0
routed, extracted               +6.1         +2.0
threshold-voltage ECO, final    +16.0        +5.2        16,135 (92.8 / 7.0 / 0.2%)
==============================  ===========  ==========  ===========================

Setup is at SS and hold the worse of SS and FF (+21.3 ps at SS in the final files). The cell counts before the final
files leave out taps.

Causes and fixes
----------------

With ``scan_en`` free in the flow, its paths to the clock gates' test enables were the worst after the tree in a
first attempt at the build (-2.7 ps after repair, at ``u_bank0/u_cost/u_lookup_gate/u_icg``). Sign-off holds
``scan_en`` by case analysis in func mode, so the partition's flow constraints now give it ten core cycles, as the
top's did already. P6 is the build with that change.

After the tree, setup repair reached +25.1 ps, and hold repair then inserted 1,350 hold buffers, mostly on shift
paths, whose legalization took setup to +4.6 ps. On global route it ended at -0.7 ps the same way. Hold repair now
keeps 20 ps of setup margin after the tree and 10 ps on global route (commit f8d0196, which release run R6 builds).

The threshold-voltage ECO gained 9.9 ps of setup and brought hold to +5.2 ps with two clock buffers swapped to LVT:

    before: setup 6.1 ps, hold 2.0 ps
    hold: clkbuf_3_2__f_clk_regs BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L, worst hold 2.3 ps
    hold: clkbuf_2_2__f_u_bank2/select_clk BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L, worst hold 5.2 ps
    after: setup 16.0 ps, hold 5.2 ps

Detailed routing took 12.8 minutes and ended with no marker and no antenna violation.

Not checked
-----------

Sign-off was not run on P6, and no top was built on it.
