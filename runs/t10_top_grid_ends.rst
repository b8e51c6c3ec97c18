T10: spine strap ends held back from the partitions, and the first ECO stage on a routed top
===========================================================================================

Run T10 rebuilds the top from its floorplan on the design of run T9d with two changes. The partition, its views
and the RTL are those of T9d. T10 was built by make at 8 threads to global route and at 14 threads through detailed
routing, fill and the ECO stage. The final files were then written from the filled database by hand, with the same
commands as make's final stage, because the ECO stage failed (below).

Changes
-------

- Supply grid. pdngen ended most of the spine's M6 straps at their last M5 connection, 1.9 to 3.0 um from a
  partition, but ran the VSS straps on to an M7 strap that stands 0.158 um from the east (MY) partitions. Run T9d's
  25 router markers were all at those VSS strap ends. The grid stage now trims every M6 strap end that lies within
  1.8 um of a partition back to 1.8 um, and removes the vias on the removed pieces. On T10's grid this trimmed the
  34 VSS straps from 186.952 to 185.310 um and removed 34 M6-M7 vias; the VDD straps (ending at 185.232 um) and
  the west ends (103.92 and 104.112 um) were left as they were.
- Constraints. The flat run counts the port budgets from the mean clock arrival of every register, the partitions'
  included, which lay 46 ps later than the top's own mean at run T9b's global route. The flow now gives every input
  50 ps less than its budget. Sign-off's modes and the flat run use the budgets as written.

Flow figures
------------

======================  ===========================================================================
Stage                   T10
======================  ===========================================================================
placement               worst setup +4.0 ps (SS, the flow's estimate with the 50 ps input margin)
tree repair             setup +7.9 ps, hold +6.6 ps
global route            0 overflow on every layer; setup +5.3 ps, hold +8.7 ps (SS and FF); 19 min
detailed route          16,741, 3,159, 2,275, 64, 9, 9, then 0 markers after the seventh iteration;
                        36 min at 14 threads
filled, extracted       setup -0.2 ps at SS; hold -9.9 ps at SS and -21.6 ps at FF (the flow's
                        extraction); 87% utilization of the spine's rows
======================  ===========================================================================

The ECO stage on a top
----------------------

The ECO stage ran on a routed top for the first time. Its first session stopped with a segmentation fault while
reading a timing path found before an edit. The stage now lists the endpoints' names before any edit. The second
session:

- repaired setup to +5.1 ps at SS and hold to +0.6 ps at FF, with 3 threshold-voltage swaps, 1 resize and 181
  inserted cells (170 delay cells, 6 of them at endpoints the resizer had left, and 11 slew buffers);
- routed the 180 changed nets again. The router stopped once on DRT-1231 (a scan-enable pin with no access point),
  and the stage unrouted that net and ran it again;
- was left with 785, then 286, then 271 markers from the fourth iteration to the sixty-fourth. They are spread
  over the spine, on the new buffers' nets and beside the M5 supply straps nearest the partitions (145 shorts,
  69 end-of-line keep-outs, 21 metal spacing). Every iteration ran as an 'optimization' iteration: the guide- and
  stubborn-tile passes that took the stage's own route from 9 markers to 0 did not run.

The stage failed, as it must with markers left, and wrote no database. The stage took 30 minutes. Its cause is not
yet found; the partition's trial of the same stage stopped at 270 markers in the same way.

Sign-off by check
-----------------

The final files were written from the filled database, not the ECO stage's, and the GDS check found the four
partitions, 16 grid SRAMs and 2 candidate buffers. Sign-off was run on them check by check (``--only``):

- routing: every item passed; the row left from T9d had nothing under it and was removed.
- lvs: every item passed; the short of T9d is gone and its row was removed.
- slack: setup -0.2 ps at SS in func, one endpoint (a lane's pending bit to a result slot's clock gate enable);
  hold -8.7 ps at FF in func and shift, 38 endpoints, all ``grid_data[k]`` ports into
  ``u_grid_loader/held_data[k]``; met at TT.
- electrical: 4 pins over the 320 ps slew limit at SS, the worst 396 ps at ``u_cand_buffer/held_data[23]/D``.
- drc: the deck had read 30 of its 111 windows when this record was written; T10 has no DRC verdict.
- clocks: port skew 56.8 ps at SS against 50 ps, 4 of 344 port registers over; the latest is
  ``u_grid_loader/held_data[59]`` at 525.2 ps against a mean of 468.4 ps, behind the grid loader's clock gate. The
  same late branch gives the grid_data hold misses. Clock slew and every other item pass. At T9d this check passed.

The ECO stage's repair would have met all three on the flow's extraction; its routing is the open item.

Flat timing (``make flat-timing`` on the same final files, all four partitions with the top)::

    func_ff   setup not checked      hold wns  -8.0 tns  -19.6 violators 5   FAIL (hold)
    func_ss   setup wns  -0.2 tns -0.2 violators 1   hold wns 13.5           FAIL (setup)
    shift_ff  setup not checked      hold wns  -8.0 tns  -19.6 violators 5   FAIL (hold)
    shift_ss  setup wns 4731.8               hold wns 13.5                   PASS

Every partition boundary meets. The hold misses are in ``u_grid_loader`` (beat to gw_bank and gw_addr), and the
setup miss is the lane path of the slack check. ``grid_last`` to ``grid_ready``, -13.3 ps flat at T9d, meets with
the flow's 50 ps input margin.
