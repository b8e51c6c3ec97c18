R8: AXI4-Lite reset and BATCH_GRANTS fixes laid out at 1.067 GHz
================================================================

Run R8 implemented the top's two RTL fixes from synthesis at 0.9375 ns, with the partition rebuilt from its
unchanged sources, and ran sign-off at both levels and the project's own checks. The fixes are in the top only:

* The AXI4-Lite slave's valid, ready and response registers are also reset from the ``axi_rst_n`` pin, so
  ``s_axi_bvalid`` and ``s_axi_rvalid`` fall at the first edge that samples the reset low and a handshake at that
  edge takes no effect. Before, only the leaf of the reset tree cleared them, three registers behind the pin, and both
  valids stayed high for three ``axi_clk`` cycles of the reset.
* The grant counter behind BATCH_GRANTS is cleared at the batch start (shadow copy). Before, the lanes' start pulse
  cleared it eleven cycles later, so the register showed the previous batch's total while the next one ran.

How it was run
--------------

``make all THREADS=8`` ran on a clean clone of commit cb1d089 (the RTL fixes) with ``build/`` an empty link, and took
118.1 minutes: 21.8 minutes of partition stages and 93.8 of top stages. The clone was then moved on to commit 0922ab4,
whose changes (documents, the bench's new tests and three-cycle resets, and release 1.2's ECO scripts kept outside
make) are not inputs of any flow stage. ``make signoff THREADS=8 SIGNOFF_CORES=10`` found every stage up to date and
ran sign-off of both levels, flat timing, the scan shift simulation, the targets and the four-state reset check in
31.1 minutes. ``make bank-latency-check`` then compared the bank latency table with sign-off's workload log, and
``make top-routed-picture`` drew ``runs/r8_top_routed.png``. Sign-off's figures are in ``runs/signoff.csv``.

The clone was then moved on to commit 026e2e5, which adds the bench's checks of the scheduler's pointer and the grid
valid flag and replaces R7's rows of ``tb/pending`` with R8's, and ``signoff run`` ran again at both levels on the same
build, the partition with 4 cores and the top with 10, side by side. The top's power check of that run read 17.4 mW,
because the partition's run had emptied its report folder and the top found no partition power to count, so the
top's power and ir checks ran once more alone (137.9 mW, drop as in the table). The figures in the table and in
``runs/signoff.csv`` are those of the first run, which the later runs repeat apart from the bench, coverage and
mutants.

The partition's sources are those of run R7, and its build repeated R7's at the same thread count: the same slack to
0.1 ps, the same cell count and the same misses.

Results
-------

=================================  ==============================  ==============================  =========================
Figure                             tci_part (as R7)                tci_top, R8                     tci_top, R7
=================================  ==============================  ==============================  =========================
sign-off verdict (026e2e5)         OPEN (clocks, electrical)       OPEN (levels)                   FAIL (netlist names)
setup at SS, func                  +17.0 ps                        +15.1 ps                        +16.3 ps
hold at SS / TT / FF               +22.9 / +16.6 / +5.1 ps         +8.1 / +5.3 / +2.4 ps           +17.8 / +10.0 / +3.5 ps
clk port skew at SS                67.5 ps (limit 46.9)            38.8 ps (limit 46.9)            30.4 ps
clock slew at TT                   69.4 ps (limit 60)              59.6 ps (limit 60)              40.4 ps
max slew at SS                     327.4 ps (limit 320)            314.4 ps (limit 320)            313.4 ps
cells (flow) / placed (sign-off)   16,080 / 14,115                 45,661 / 42,792                 45,491 / 42,622
LVT / SLVT share (flow)            7.0% / 0.2%                     9.7% / 1.1%                     9.4% / 1.3%
power at SS, workload              30.13 mW                        137.9 mW                        not read
drop VDD / VSS                     0.43% / 0.38%                   1.42% / 0.98%                   not read
wire length                        89,742.6 um                     335,568.8 um                    337,635.6 um
build time                         21.8 min                        93.8 min                        103.7 min
=================================  ==============================  ==============================  =========================

Release 1.2's top (run R5, 1.0 GHz) read +10.1 ps of setup, +20.7 / +11.4 / +2.9 ps of hold, 39.4 ps of port skew,
129.4 mW and 1.28% / 0.92% of drop.

Flat timing of the four placed partitions with the top, from both levels' extracted parasitics::

    func_ss   setup wns      15.1 tns          0.0 violators      0   hold wns       8.1 tns          0.0 violators      0     91 s   PASS
    func_ff   setup not checked                                         hold wns       3.0 tns          0.0 violators      0     79 s   PASS
    shift_ss  setup wns    4755.3 tns          0.0 violators      0   hold wns       8.1 tns          0.0 violators      0    109 s   PASS
    shift_ff  setup not checked                                         hold wns       3.0 tns          0.0 violators      0     93 s   PASS

The top's worst setup path runs from a lane's ``head_valid`` through the grant loop to another lane's
``next_select``, its worst hold at FF from the ``cand_data[32]`` input into the candidate port register. Its register
clock slew, 59.6 ps at ``u_grid_loader/held_last``, is 0.4 ps under the limit. The workload batch took exactly 735
cycles and the identical batch 1,054, which the top's goals hold, so a workload batch takes 689.1 ns at the grade.

``make partition-budget`` on R8's netlists and extraction measured the top's share of every partition crossing::

    u_part_sw  writes     input     177    508.5    475.9  u_part_sw/write_data[88]$_DFF_P_/D
    largest share 475.9 ps, budget 480 ps, 4.1 ps to spare

The largest share is on the same grid writes into ``u_part_sw`` as at release 1.2, where it was 370.2 ps (run R5).
Why it grew by 105.7 ps was not analysed. The flat timing, which counts both sides of the crossing, meets.

The project's checks: flat timing passes in both modes, the scan shift simulation passes all 8 chains at both levels
(12,903 scan flops at the top, every one on a chain), the targets 9 of 9, the four-state reset check 11 of 11, and
the bank latency table matches the workload log (16 banks at 11 cycles).

What remains open
-----------------

Every top check that reads the layout, the netlist or the extraction passes. The top's verdict is OPEN only because
its level check finds the partition OPEN. The checks that failed besides were the rows of ``tb/pending`` that
described R7's netlist names; nothing fails under them now, and they are gone.

The partition is R7's, so its three misses stand with R7's figures and cause: bank 3's gated select-word branch
(port skew 67.5 ps at SS against 46.9, clock slew 69.4 ps at TT against 60) and one pin's slew (327.4 ps at SS
against 320). Neither fix changed the partition, and its tree repair was not changed in this run.

The top's control draw of mutants caught 17 of 20 on the bench of 0922ab4, as in R7, and 19 of 20 on the bench of
026e2e5, whose new checks catch the scheduler's pointer moved through an idle bank (run ``test=edge,pointer``) and
the grid loader's valid flag cleared at the wrong beat of a new frame (run ``test=framing``). The survivor, batch
control's cycle counter counting outside a batch, changes no output, which ``make mutant-proof`` proves. The main draw
caught 30 of 30, and coverage is 100% of lines and branches at both levels.

Not run: ``signoff run --release`` at either level, since neither is signed off, and ``make handoff``.
