T12: the clock trunk routed alone on its own rule
==================================================

Run T12 rebuilt the top from its tree stage with the clock trunk on a non-default rule, at 8 threads. The partition,
its views, the RTL and every stage up to detailed placement are run R2's.

Cause
-----

The specification gave both trunk nets (``clk_root_out`` from the root buffer to ``clk_trunk``, and
``clk_trunk_out`` from there to the partitions' feeds, the band taps and the candidate buffers' tap) twice the
default width and spacing on M5 to M7. Release 1.0 routed them at the default rule, because at run T9b the router
stalled at 83 markers with the rule on: M5 shapes that must be rectangles where the wide wires met the taps' vias, and
M6 shorts beside the supply straps. Two more facts came out of the kit's layer rules. M6 and M7 have a width table
of 0.032, 0.16, 0.288, 0.416 and 0.544 um, so twice the default width (0.064 um) is not a legal width there, and any
wire wider than 0.032 um needs 0.072 um of spacing. M5 and M6 must be drawn in rectangles only. The detailed router
also moves any regular net that it meets, whatever its wire type or dont_touch, so a rule set before the full route
does not survive it.

Fix
---

- A stage of its own (``4_3_trunk``) after the repair that follows the tree routes the two trunk nets alone, on M6
  and M7 only, at 0.16 um width and 0.072 um spacing. Every other net is made special for the length of the stage,
  so both routers see only the trunk and treat the supply straps as obstacles. The stage stops on any marker.
- From then on the trunk's buffers and loads are fixed and dont_touch, and the trunk is held while other nets are
  routed: in global route, in detailed route and in the ECO stage's reroute its wire is copied into special wires,
  which the routers keep off, and detached, then attached again afterwards for extraction, the views and the GDS.
- The extracted trunk is reduced to a pi model at each driver and an Elmore delay to each load. The balance on global
  route applies it after every estimate. Reading the trunk's SPEF instead dropped the estimates of all other nets,
  and the first global route stage of this run read exactly the placement's arrivals at every region.
- The balance on global route no longer cuts the trunk: a delay for a tap, a partition or the candidate buffers goes
  on the load's output instead of ahead of its input.
- The trunk's guides from its own stage are cleared before detailed routing, since the router reads a special net's
  guides and stopped on them with DRT-0218 at the first try.

The trunk stage
---------------

The trunk alone routed with no marker in 1 minute 13 seconds: 223 um on M7 and 52 um on M6, 87 vias, with every load
joined by a short M6 stub to the M7 trunk, which runs up the spine at x = 142.8 um. Arrival and slew at its loads at
SS, from the clk port, against release 1.0 (run R2's final extraction, trunk at the default rule):

=================================  =========================  =========================
Trunk load                         Release 1.0 (ps)           T12, trunk stage (ps)
=================================  =========================  =========================
``clk_trunk/A``                    53.0, slew 41.4            49.1, slew 40.7
band taps 0 to 3                   109.9 to 113.6, 45 to 51   98.7 to 101.0, 38 to 41
band taps 4 to 6                   121.3 to 130.7, 67 to 89   104.5 to 109.1, 59 to 81
north partition feeds              127.3 to 127.5, 81         107.6 to 107.7, 74
south partition feeds              112.0, 48                  100.3, 40
candidate buffers' tap             127.5, 81                  107.7, 75
=================================  =========================  =========================

T12's figures are the stage's own report, with the trunk's pi and Elmore model. The extracted network itself read
97.2 to 107.6 ps of arrival and lower slews (56.7 against 80.7 ps at ``clk_tap6/A``). The wide trunk takes 11 to 22 ps
off the far loads and halves the spread of arrival along the trunk (10.4 ps against 20.8 ps).

Global route, detailed route and the ECO stage
----------------------------------------------

The trunk stage left the clock layers at M6 and M7 in the database, which keeps the last ``set_routing_layers``, so
T12 routed every clock net on M6 and M7 only. Global route then needed 118 rounds to clear its overflow (9 minutes,
against 10 rounds and 50 seconds at run R2), with M7 at 10,847 of demand against 5,575. It ended with no overflow,
and the balance on its parasitics left setup +5.0 ps and hold +6.1 ps. Detailed routing went from 17,391 markers to
3,015, 2,207 and 0 at the sixth iteration, in 27 minutes. The ECO stage removed no clock delay buffer, since no branch
came out late, and its reroute ended with no marker::

    before ss: setup -2.9 ps, hold 12.0 ps
    before ff: setup 183.2 ps, hold 4.6 ps
    repaired ss: setup 6.7 ps, hold 16.4 ps
    after ss: setup -7.9 ps, hold 5.9 ps
    after ff: setup 183.3 ps, hold -0.0 ps

Sign-off of the top (``signoff run signoff/tci_top.toml``, not recorded) failed three checks:

- grid: 14 supply pins on no net, those of the seven delay buffers that the tree stage's balance put on the trunk.
  They were added after the tree stage's supply connection, and later stages' connection skips dont_touch cells.
- slack: setup -7.9 ps at SS (a lane's ``head_valid`` to another lane's ``step_x``), and hold -8.6 ps at FF from
  ``cand_data[96]`` to ``u_cand_buffer/held_data[96]``, where the flow had read -0.0 ps.
- routing: Min Area on M2, M4 and M5 at 34 places on the trunk nets, and Corner Spacing on M3 at two of the trunk's
  via stacks. The trunk stage had written its database after the trunk's extraction, which drops the router's
  patches.

The flat run failed setup at SS by the same 7.9 ps, on an AXI4-Lite read path, and passed hold (+0.5 ps at FF).

Fixes that followed
-------------------

- The trunk stage connects supply pins before it sets dont_touch, writes its database before the extraction, holds
  the patches with the rest of the wire (their offsets are read from the wire's own words, since the decoder gives
  them only through output arguments), and sets the clock layers back to M5 to M7.
- The port budgets count from the register nearest the mean clock arrival, which the constraints choose when they
  are read. Read before the parasitics, as the flow's stages did, they chose a register at the mean of ideal wires.
  The ECO stage now reads them again on its extraction. On T12's database the flow then read -8.7 ps of hold at FF,
  as sign-off did.
- A threshold-voltage swap stage (``5_5_swap``) follows the ECO stage, with the partition's ECO script, on the
  rerouted extraction. On T12's database it took setup from -7.9 to +12.1 ps with 14 swaps. Hold went from -8.7 to
  -4.4 ps by faster clock buffers at the candidate buffer's capture registers, which is why the ECO stage must see
  the hold miss itself. Its first try swapped two HB4xp67 delay cells for BUFx4, whose pins lie elsewhere, so the
  stage keeps delay cells as they are and a check fails it on any swap that changes the cell.

These fixes went into the release run R3, which rebuilt the top from the tree stage.
