T11: the ECO stage on the routed top, with late clock branches and a full reroute
==================================================================================

Run T11 is the ECO stage run by make on run T10's filled database, at 14 threads. The partition, its views, the RTL
and every stage up to fill are T10's. The stage's changes against T10 are below. It took 45 minutes.

Changes to the ECO stage
------------------------

- Late clock branches. The tree is balanced on global route's estimate, and the balance only adds delay. On T10's
  routed wires the grid port registers behind ``u_grid_loader/u_gate_held`` arrived 57 ps after the port registers'
  mean at SS (sign-off's port skew limit is 50 ps), with two delay buffers of the balance still ahead of the gate's
  clock pin, and the same late clock gave the 38 ``grid_data`` hold misses at FF. The stage now reads the arrival of
  every clock gate's and region buffer's registers on the routed extraction, and removes the delay buffer directly
  ahead of a branch whose registers arrive more than 20 ps after the mean of the top's clk registers, as long as the
  branch ends no more than 10 ps early. The buffers are removed one at a time, and the stage stops if a removal
  changes any other cell.
- Routing. Rerouting only the changed nets had stalled at T10 (271 markers from the fourth iteration to the 64th),
  and incremental global routing stopped with GRT-0703 once a clock buffer was removed. The stage now destroys every
  signal wire after the edits, routes the whole top globally with the routing stage's layer adjustments and
  repairs antennas, then routes it in detail as the routing stage does.

The stage's log::

    before ss: setup -0.2 ps, hold -9.9 ps
    before ff: setup 214.2 ps, hold -21.6 ps
    clock branch u_cand_buffer/u_gate_beat0/u_icg: +28.3 ps against the mean of 502.3 ps, delay buffer ... of 36.8 ps removed
    clock branch u_grid_loader/u_gate_held/u_icg: +35.5 ps against the mean of 502.3 ps, delay buffer ... of 37.7 ps removed
    clock branch clk_region6: +25.2 ps against the mean of 500.9 ps, delay buffer clk_region6_delay13591 of 34.7 ps removed
    repaired ss: setup 5.1 ps, hold 15.6 ps
    repaired ff: setup 214.2 ps, hold 3.0 ps
    eco: 3 threshold-voltage swaps, 1 resized, 194 inserted (183 delay cells, 0 of them at leftover endpoints), 3 removed
    eco: 390 nets with moved or changed pins, wires of 42437 nets destroyed
    eco: 0 routing markers, 0 antenna violations after 0 repair rounds

Detailed routing went from 17,359 markers to 3,107, 2,351, 58, 5, 5 and 0 in seven iterations (35 minutes), the
same course as the routing stage's own route of T10. Global routing wrote no congestion report, so it ended with no
overflow.

The stage's last lines, on its own extraction in the same session, read setup +3.6 ps at SS and hold -6.5 ps at SS
and -11.9 ps at FF. The final stage, a fresh session on the same database and extraction, read setup -15.2 ps at SS
(the flow's 50 ps input margin on ``grid_data[96]``, which now passes two delay cells) and hold +19.0 ps at SS and
+1.1 ps at FF, and sign-off agrees with the fresh session. The cause of the ECO session's lower hold figure was not
traced; the nets that the resizer changed carried wire-load estimates (EST-0027) until the new extraction was read.

Sign-off
--------

The full sign-off of the top ran on T11's final files (``signoff run signoff/tci_top.toml --record``):

The partition's own sign-off ran first on its unchanged GDS (run P5's database), since the top's levels check needs a
run of the partition that judged the same GDS, and gave ``SIGNOFF PASS tci_part: 28 passed`` (15 minutes at -j 7).
The top's run then gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tci_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 47 minutes at -j 7 beside another build, the mutants 45 of them and the deck 40. Power is 129.5 mW at SS on
the workload, with each partition at its own run's 28.29 mW, and the static drop 1.23% on VDD (7.76 mV at a hold cell
at the spine's north edge) and 0.92% on VSS (5.81 mV at a candidate buffer), against the top's 2.5%. The deck ran on
111 of the die's 551 windows. The equiv and rtl rows left from run T7 had nothing under them and were removed with
the slack, electrical, clocks, drc and flat timing rows. A first run of the top, before the partition's run, failed
only levels (no run of the partition had judged its GDS) and counted no power inside the partitions (16.3 mW).

The mutant check passes with one survivor in control logic: ``state == BATCH`` stuck at 1 in the cycle counter of
``u_batch_ctrl``. The counter is restarted at every batch start, the state is BATCH on every cycle from the start to
the done pulse, and the count is read only at that pulse, so the mutant changes the counter only between batches,
where nothing reads it. No test was written for it, since no port or register can show the difference.

Flat timing (``make flat-timing``, all four placed partitions with the top)::

    func_ss   setup wns       3.6 tns   0.0 violators 0   hold wns 19.0 tns 0.0 violators 0   PASS
    func_ff   setup not checked                           hold wns  1.0 tns 0.0 violators 0   PASS
    shift_ss  setup wns    4733.3 tns   0.0 violators 0   hold wns 19.0 tns 0.0 violators 0   PASS
    shift_ff  setup not checked                           hold wns  1.0 tns 0.0 violators 0   PASS

The scan shift simulation passed on all 8 chains (1,598 to 1,615 flops each, through all four partitions, 12,901 scan
flops in all), the targets script passed its 7 items and the four-state reset check its 11 outputs.

Figures
-------

=====================================  ===============================  ===============================
Figure                                 T10 (filled, no ECO stage)       T11
=====================================  ===============================  ===============================
setup at SS, sign-off                  -0.2 ps (1 endpoint)             +3.6 ps
hold at FF, sign-off                   -8.7 ps (38 endpoints)           +1.1 ps
port skew at SS, clk                   56.8 ps (4 over 50 ps)           30.6 ps
clock slew at TT                       met                              42.0 ps
worst data slew at SS                  396 ps (4 pins over 320 ps)      308.7 ps
flat timing                            -0.2 ps setup, -8.0 ps hold      met at SS and FF in both modes
static drop VDD / VSS                  not run (T9d: 1.43% / 0.92%)     1.23% / 0.92%
router markers                         0                                0
=====================================  ===============================  ===============================

Sign-off's worst setup is +3.6 ps at SS (a lane's ``head_valid`` to another lane's ``step_x[4]``), its worst hold
+1.1 ps at FF (a lane's scan path, ``error[6]`` to ``error[4]/SI``), +8.0 ps at TT and +14.6 ps at SS (``cand_data[93]``
to its port register). Both margins are small, and the slack check holds every corner to zero, not to a margin.
