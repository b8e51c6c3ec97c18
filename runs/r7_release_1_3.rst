R7: release 1.3 candidate at 1.067 GHz
======================================

Run R7 built both levels of release 1.3 from synthesis at 0.9375 ns and ran ``make signoff``'s sign-off and checks.
It is a candidate: neither level is signed off, for the causes below.

How it was run
--------------

A first start on commit 9f5a260 was stopped in the partition's flow when CI of that commit failed (the four-state reset
check's simulator could not compile the lane). ``make signoff THREADS=8 SIGNOFF_CORES=10`` then ran on a clean clone of
commit f6a40fa, with ``build/`` an empty link, and stopped after 120.5 minutes at the top's swap stage, whose check
found swaps that changed a cell's size. Commit 167dec6 offered every flavour at once and still failed the check (22
of 86 swaps), and commit 692a74a kept each cell's size. The same clone was moved to each commit and ``make signoff``
run again. Since stages rebuild on the content of their inputs, the second and third runs rebuilt only the top's swap
stage and what follows it; everything before is f6a40fa's build. A clean clone of 692a74a would rebuild those stages
from the same inputs at the same thread count, which was not run.

Results
-------

=================================  =========================  =========================
Figure                             tci_part                   tci_top
=================================  =========================  =========================
sign-off verdict                   FAIL (clocks, electrical)  FAIL (nine checks, one cause)
setup at SS, func                  +17.0 ps                   +16.3 ps
hold at SS / TT / FF               +22.9 / +16.6 / +5.1 ps    +17.8 / +10.0 / +3.5 ps
clk port skew at SS                67.5 ps (limit 46.9)       30.4 ps (limit 46.9)
clock slew at TT                   69.4 ps (limit 60)         40.4 ps (limit 60)
max slew at SS                     327.4 ps (limit 320)       313.4 ps (limit 320)
cells (flow) / placed (sign-off)   16,080 / 14,115            45,491 / 42,622
LVT / SLVT share (flow)            7.0% / 0.2%                9.4% / 1.3%
power at SS, workload              30.13 mW                   not read (netlist)
drop VDD / VSS                     0.43% / 0.38%              not read (netlist)
wire length                        89,742.6 um                337,635.6 um
build time                         21.4 min                   103.7 min
=================================  =========================  =========================

Release 1.2's partition (run R5) read +16.3 ps of setup, +27.6 / +15.8 / +1.0 ps of hold, 38.2 ps of port skew,
58.1 ps of clock slew, 28.29 mW and 0.38% of drop. The workload runs for 15,816.6 ns at the grade (16,862 ns at
1.0 GHz), and the bench's batches took exactly 735 and 1,054 cycles, so a workload batch takes 689.1 ns.

Causes of the misses
--------------------

*Partition clocks.* Bank 3's select-word registers hang on a gated branch whose leaves reach 69.4 ps of slew at TT
(13 clock pins over 60 ps). The branch is late, and ``u_bank3/select_word[6]``, the last register of scan chain 1 and
so a port register of ``scan_out[1]``, is clocked 67.5 ps after the port registers' mean at SS (50.5 ps at TT). At
1.0 GHz the same tree was within 38.2 ps and 58.1 ps. The partition's tree repair does not hold clock slew or the
port registers' spread, and its balance bound is the top's alone.

*Partition slew.* One pin, ``_719_/A``, reads 327.4 ps at SS against 320 ps.

*Top netlist.* The clock balance inserts each delay buffer with ``insert_buffer -buffer_name NAME -net_name NAME``,
and the resizer numbers buffer and net names apart. In R7 four nets took the names of delay buffers made in other
rounds: the net ``clk_tap2_delay13921``, for example, joins ``clk_tap2_delay13932`` to ``clk_tap2``, while a delay
buffer of the same name hangs on the trunk. Verilog keeps nets and instances in one name space, so the
final netlist does not read (``Cannot add cell axi_clk_region_delay14100 because a signal with the same name``), and
every check that reads it fails: gatesim, equiv, rtl, structure, crossings, power, ir and levels. The extraction's
names are ambiguous for the same nets (parasitics), ``make flat-timing`` stops on the warnings of ``read_spef``, and
the scan shift simulation of the top does not compile. The layout itself passes the routing, LVS and DRC checks, and
the top's slack, clocks and electrical checks, which read the database, pass. Each delay buffer's net now takes a name
of its own (``NAME_net``, as does the ECO stage's hold cell), and the final stage of both levels stops when a net
shares an instance's name. The check fails on R7's final top (4 nets) and passes on R7's clock-tree stage run again
with the fix (0 nets, where R7's own stage had the same 4). The top must be rebuilt from its clock tree.

The bench on RTL and netlists held the workload batch at exactly 735 cycles and the identical batch at 1,054 (goals
passed). Mutants: 30 of 30 in the main draw at both levels, and 17 of 20 in the top's control draw against 19 of 20
in release 1.2. The lane change moved the draw. The two new survivors lie in units that did not change: the
scheduler's pointer held through an idle bank (``request[b] != '0`` stuck at 1) and the grid loader's loaded flag
(``beat == '0`` inverted as the condition that clears it). Both pass the bench on release 1.2's RTL as well, run by
hand on commit f8d0196. The first changes the workload batch to 744 cycles and the identical batch to 939, which the
top's goals catch in a full sign-off; the second changes neither. The bench is locked, so no test was added.
Coverage is 100% of lines and branches at both levels.

The project's checks: targets 9 of 9, the four-state reset check 11 of 11, the partition's eight scan chains pass.

Not run
-------

``signoff run --release`` at either level and ``make handoff`` were not run, since neither level passes. The partition
budget was not measured again on R7's netlists, and flat timing did not run.

The routed top of R7 is drawn in ``runs/r7_top_routed.png``.
