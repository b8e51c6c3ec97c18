T5: top first full pass
=======================

The top was built from synthesis to GDS on the views of run P3 with the frozen RTL (``make top-final``, 8 threads):
its own flip-flops stitched ahead of the partitions' chains, the clock trees of run T4 with the partitions tapped and
balanced, repair at SS and FF together and routing on M2 to M7. Detailed routing did not converge in this pass, so
the top has no routed database, GDS, full sign-off or flat timing yet.

Scan and clocks
---------------

The 7,116 scan flip-flops of the top form eight chains of 886 to 891 cells ahead of the partitions, with the
``axi_clk`` flip-flops and the lockup latch at the head of chain 0. Every chain then passes chain k of ``u_part_nw``,
``u_part_sw``, ``u_part_se`` and ``u_part_ne``, of 173 to 177 flip-flops each.

The LVT tree put the top's registers at a mean of 438 ps at SS, and the partitions' pins, wanted 282 ps ahead of it,
arrived late from the spine wires. Four BUFx12 stages at the root brought the top to 485 ps, and BUFx2 stages at three
pins brought the partitions' registers to within 27 ps of it. Ten stages brought ``axi_clk`` to 485 ps, and 22 delay
buffers went to clock gates with late enables::

    top registers 485.2 ps after 4 delay buffers at the root
    u_part_ne clock pin 229.9 ps, wanted 203.2 ps, after 1 delay buffers
    clk registers 485.2 ps, axi_clk registers 484.9 ps after 10 delay buffers

Repair and routing
------------------

Hold repair after the tree inserted 2,698 buffers and another 1,240 after global routing, 42,462 cells in all before
fill. Global routing cleared its overflow in 10 extra rounds, with M2 held back by a quarter and the other layers by
0.15 (32.8% of resources used, 513,483 um of wire). Setup at global route was -52.8 ps (TNS -131 ps), at the enable
of the clock gate that loads the weight shadow, which the grid-load port reaches through ``batch_start``.

Detailed routing
----------------

Detailed routing ran for over 90 minutes with 8 threads and did not converge. Each iteration took 25 to 35 minutes,
against 5 for the partition, and the third left almost as many markers as the second::

    [INFO DRT-0199]   Number of violations = 20958.
    [INFO DRT-0199]   Number of violations = 4723.
    [INFO DRT-0199]   Number of violations = 4282.

The run was stopped there. Global routing had no overflow, so the markers come from local crowding that the global
router does not see. The likely causes, to be read from the marker report of the next run, are the hold buffers (2,698
and 1,240 inserted by the two repairs) and the lower reserve on M2 and the upper layers that cleared the global
overflow. Of the 4,591 cells that carry hold repair's names in the globally routed database (795 of them already there
before the clock tree), 1,382 sit within 10 um of the west column's pin edge, 555 within 10 um of the east column's,
1,013 in the south half of the spine between them and 1,641 in the north half. The paths behind them were not read in
this pass. With about 480 ps of insertion delay on each side of the partitions' ports, 5% on-chip variation alone is
worth about 25 ps on a path between the two trees. The next pass brings the top's insertion delay down before it adds
more reserve to the router.

Sign-off and targets
--------------------

The checks that need no routed database passed at the top: design, bench (15 runs), coverage and mutants. The project's
targets on the globally routed top gave channels of 2.28 um in both columns (at most 10 um), an SLVT share of 1.9% of
45,058 cells, and the per-bank latency table from the bench: every one of the 16 banks at 11 cycles, with a result
delay of 15 cycles after an empty candidate at each. The layer check could not run without detailed routing.
