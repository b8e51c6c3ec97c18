P4: partition timing ECO
========================

Run P3 left the routed partition 22.9 ps short of setup at SS on one endpoint and 1.9 ps short of hold at FF on
one scan path. Both were closed by an ECO on the filled database of run P3 that only changes cells' threshold
voltage (``make part-final``, stage ``5_4_eco``). A cell keeps its footprint and pins in every flavour, so no wire,
via or filler moved, and the partition was signed off in full again.

The ECO
-------

The setup path runs from ``u_bank2/read_layer[0]`` through three fanout buffers to an AOI211x1 that drives
11 fF with a 268 ps slew. The resizer, limited to threshold-voltage swaps with a 10 ps margin, took that gate
and three cells on two paths of ``u_bank2/u_cost`` to SLVT. The hold path is a direct shift connection from
``u_bank0/u_cost/scale_block`` to the scan input of ``u_bank1/read_cell[1]``, whose clock arrives 36 ps after the
launching register's. No swap on the data side adds delay there, since the flip-flops are already RVT and faster
flavours raise the scan input's hold time (SDFHx1 LVT: -2.5 ps, SLVT: -3.5 ps). The ECO instead gives the last
clock buffer ahead of the capturing register (``clkbuf_3_4__f_clk_regs``) LVT, which brings that edge 3 ps earlier,
and keeps the swap only while setup stays met::

    before: setup -22.9 ps, hold -1.9 ps
    hold: clkbuf_3_4__f_clk_regs BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L, worst hold 1.0 ps
    after: setup 16.3 ps, hold 1.0 ps
    5 cells swapped, 14251 routed nets kept

The first version ran the resizer in the session that also wrote the database. Extraction had dropped the router's
patches from it, and the resizer's undo of rejected swaps rebuilt cells and left their nets without wires. Sign-off
then found 14 open nets in ``u_bank2/u_cost`` and 8,686 minimum-area markers on M2. The stage now runs in three
sessions: extraction, the swaps chosen on those parasitics, and the swaps applied to a fresh copy of the filled
database, which stops if any net loses its wires.

Views
-----

Only the hold constraint of ``cfg_valid`` moved by more than 1 ps in the partition's timing views (8.5 ps lower at
SS, 2.7 ps at FF), since the swapped clock buffer drives some of its registers. The mean clock arrival went from
282.0 to 281.9 ps. The top was rebuilt from its floorplan on the new views.

Sign-off
--------

``signoff run signoff/tci_part.toml --record`` passed every check (SIGNOFF PASS, 27 checks, 6 jobs, 628 s).

=========================  ============  ============
Figure                     Run P3        Run P4
=========================  ============  ============
Setup at SS                -22.9 ps      +16.3 ps
Hold at FF                 -1.9 ps       +1.0 ps
Hold at SS                 +8.6 ps       +8.6 ps
Router / DRC markers       0 / 0         0 / 0
Static drop                0.38%         0.38%
Power at SS                28.3 mW       28.3 mW
Cell area (sign-off)       1,762 um2     1,762 um2
=========================  ============  ============

Hold at FF has 1.0 ps to spare. Flat timing across both levels can read hold inside a partition a few picoseconds
worse than the partition alone, and has not been run yet.
