T8: top with the candidate buffers at the north end and a designed clock
========================================================================

Run T8 rebuilds the top from its floorplan with every change that the routed top of run T7 called for: the two
candidate buffers side by side across the north end of the spine, the new supply grid and bumps, a clock trunk with
taps and balanced regions, the partitions' scan chains threaded in the RTL, and the port handshakes decided by
registers beside their ports. The partition is the one of run P4, rebuilt unchanged from the same sources as run P5 and signed
off again (SIGNOFF PASS, 28 checks, setup +16.3 ps, hold +1.0 ps at FF, 28.3 mW, die 9,185.7 um2).

Trial T8a ran the same floorplan and clock scripts by hand, at 6 threads, on the RTL before the port registers' clock
gates took their enable from the registered ready. It found the faults below before run T8 reached them.

Floorplan
---------

The spine is 85.968 um, set by its least width (85.94 um) rather than by the cells, and the die 288.252 x 188.190 um.
The buffers stand from y = 139.056 to 185.856 um, 3.49 um above the northmost crossbar pin::

    PASS buffers      2 of fakeram7_64x256 inside the spine, 1.254 um below the core edge, MY and R0, 3.488 um above the crossbar pins
    PASS utilization  43.5% (5606 um2 of cells, at most 60%)

The M9 straps follow the bump columns of the wider die, and the early drop run on the partition abstracts reads
0.65% on VDD and 0.76% on VSS (an estimate from the macros' power only).

Clock
-----

At T8a the tree as built left the gated registers up to 90 ps ahead of their region's free registers, since each
gate hangs directly on its tap. After balancing, every top register was between 533 and 592 ps against a target of
546 ps (the partitions' pins at 264 ps plus their 282 ps), and the candidate buffers at 446 ps, 100 ps ahead::

    region1 free        301    462.7    456.4    471.4     (tree as built)
    region1 gated       959    388.2    368.6    419.3
    region1 free        301    547.3    541.8    556.0     (balanced)
    region1 gated       959    548.9    536.4    570.0

T7 had its registers from 213 to 791 ps. After global route the regions of T8a stood 7 to 32 ps after the target,
before any balance on the routed parasitics.

Faults found at T8a
-------------------

- After the tree, setup missed by 171.7 ps at clock-gate enables. The gates are clocked about 100 ps ahead of their
  registers, and the ICG's own setup is 70 to 85 ps. The tree repair mended the lanes' gates (-18.8 ps left), but not
  the grid port register's gate, whose enable came from grid_valid through one AND gate and whose clock was 280 ps
  ahead of the mean (-14.5 ps). The grid and candidate port registers are now gated by their registered ready, so no
  port input reaches a gate's enable. A beat taken without valid is never used.
- The balance on global route crashed in legalization (a segmentation fault in the router's dirty-net callback), since
  the router had not been started before the delay buffers' nets were made. Started first, it then left the
  resizer's parasitics out of step (EST-0104 at repair_design), because the buffers were made in the database directly.
  They are now inserted with insert_buffer, which then needed the detailed placer set up in that session.
- Editing the clock scripts changed the stamp of every top stage, since they were part of the common inputs, and
  forced rebuilds from the floorplan. They now join only the stamps of the tree and global route stages.

Run T8
------

Run T8 is built by make from the sources of commit c75314e, at 8 threads. At the tree the partitions' pins arrive at 197
ps, the target is 478.5 ps, and every top register is between 427 and 511 ps. The tree repair leaves +9.7 ps of setup
and +7.2 ps of hold (SS and FF together). Global route has no overflow on M2 to M7 and took 17 minutes for the whole
stage, against 54 at T7. On its parasitics the regions stood up to 37 ps after the target, so the balance delayed the
partitions' pins by one buffer each and the early branches by 61 more (243 delay buffers in all)::

    clock arrival by region, global route (ps at SS)
      partitions            4    179.3    172.8    185.5
      region3 free       1106    497.7    477.7    504.7
      region5 gated       634    464.4    451.8    499.7
    partition pins 213.3 ps, partition insertion 281.9 ps, top registers wanted at 495.2 ps
    clock arrival by region, global route, balanced again (ps at SS)
      region3 free       1106    496.8    492.3    518.3
      region5 gated       634    495.3    483.5    524.7

After the balance every top register is between 441 and 528 ps, the candidate buffers at 405 ps and the axi_clk
registers at 483 to 521 ps. The last repair leaves +5.4 ps of setup and +9.4 ps of hold, with no slew or capacitance
miss on global route's parasitics.

The first attempt at run T8's global route, with the trunk's rule on M5 to M7 only, read 191 overflows, all from one
gcell beside a tap with a usage of 2,970 against a capacity of 23, and the incremental route of the balance then
stopped (GRT-0232). The cause was not traced. The rule now covers every routing layer, incremental routes allow
congestion, and the rebuilt run had none.

The scan shift simulation on run T8's netlist at global route did not compile: 22 clock buffers of the trunk, taps and
region roots had nets of the same name, which Verilog does not allow, and which would also have stopped every check
that reads the final netlist. The nets now take names of their own, and run T8b rebuilt the top from the tree stage
with that fix. Its tree repair and global route gave the same figures as T8 (+9.7 / +7.2 ps after the tree repair,
no overflow, +5.4 / +9.4 ps after the last repair), and its database has no net named as an instance. The scan shift simulation on T8b's netlist at global route,
with the routed partition's netlist, passed on all 8 chains (1,598 to 1,615 flops each, the top's own 906 or 907, and
on chain 0 the 329 clk flops, the lockup latch and the 578 axi_clk flops after the four partitions)::

    scan_shift: 12901 scan flops, 12901 on a chain
    scan_shift: 8 chains passed, 0 failed

Detailed routing started from run T8's database, but did not finish within this working period, so T8 has no extracted
timing, drop analysis or sign-off yet. The trial T8a's detailed route was stopped in its first iteration (7,452
markers at 60% after 20 minutes at 6 threads) to free the machine. The ECO stage (5_4_eco) has run only on a copy of
the partition, where detailed routing after the edits left 270 markers; it has not run on a top.

Figures
-------

===========================  =============  ================  =================
Figure                       T7             T8a               T8
===========================  =============  ================  =================
Die (um)                     279.7 x 188.2  288.3 x 188.2     288.3 x 188.2
Setup at placement (ps)      -              +15.1             +16.0
Setup / hold after tree
repair (ps)                  -              -18.8 / +4.8      +9.7 / +7.2
Global route overflow        0              0                 0
Global route stage (min)     54             19                17
Setup / hold at global
route, before repair (ps)    -954 / -161    -38.7 / -4.5      -44.1 / -5.4
Setup / hold at global
route, after repair (ps)     -56.4 / -66.1  -45.5 / +9.7      +5.4 / +9.4
Top register clock arrival
at SS (ps)                   213 to 791     533 to 592        441 to 528
Cells with taps              45,307         -                 43,192
===========================  =============  ================  =================

T7's figures at global route are from its own record. T8a's last setup miss is the grid port's gate enable, which
the registered-ready gating removed in T8.
