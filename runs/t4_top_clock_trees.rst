T4: first top-level clock trees
===============================

The top was taken from its placement through the clock tree, repair and global routing on the views of run P2, one
stage at a time with 4 threads, to try the clock structure before the frozen partition was ready. It was stopped in
global routing and never reached detailed routing.

Insertion delay
---------------

With the partitions and candidate buffers taken off the net, the tree builder's RVT tree reached a mean arrival of
671.5 ps at SS at the top's registers. Most of it is the gated branches and the delay buffers that the builder adds to
balance the ungated registers against them. LVT clock buffers brought it to 438.2 ps::

    top registers 671.5 ps after 0 delay buffers at the root, partition tree 273.7 ps
    top registers 438.2 ps, partition tree 273.7 ps, partition pins wanted at 164.5 ps

Feeding the partitions
----------------------

A partition's registers are clocked 273.7 ps after its pin (the mean arrival in its routed view), so each pin is
wanted that much ahead of the top's registers. No net of the top's tree arrives early enough, so each partition is fed
from the clk port through a BUFx12 beside the port and a BUFx4 at its pin. The long spine wires still bring the pins in
at 205 to 261 ps, late by 41 to 97 ps. The top's registers therefore follow the latest partition, by BUFx12 stages
ahead of the root buffer, and the early partitions then follow the top by BUFx2 stages at their pins. axi_clk is
brought to clk by BUFx2 stages ahead of its own root. After that the partitions' registers sit within 17 ps of the
top's mean::

    top registers 463.8 ps after 3 delay buffers at the root
    u_part_ne clock pin 190.7 ps, wanted 190.1 ps, after 0 delay buffers
    u_part_sw clock pin 182.6 ps, wanted 190.1 ps, after 2 delay buffers
    clk registers 463.8 ps, axi_clk registers 456.7 ps after 9 delay buffers

Clock gates
-----------

After the tree, setup failed mainly at clock-gate enables that a port drives through ``batch_start`` (the grid-load
handshake takes part in it). A gate is clocked ahead of its registers by the depth of its own branch, which a port
budget of 515 ps cannot afford::

    u_batch_ctrl/u_gate_shadow/u_icg/ENA (ICGx1_ASAP7_75t_R) 1207.1 1253.2  -46.0 (VIOLATED)
    u_cand_buffer/u_gate_beat1/u_icg/ENA (ICGx1_ASAP7_75t_R) 1227.4 1269.1  -41.8 (VIOLATED)

The clock-tree stage now delays the clock pin of each gate whose enable misses, by up to three BUFx2, where the
registers behind it keep 40 ps of setup slack. On this run's tree that placed 43 buffers.

Hold and routing
----------------

Hold repair after the tree inserted 2,802 buffers at SS and FF together (setup then -27.9 ps, hold +7.9 ps). Global
routing with M2 held back by half, as in the partition, did not clear its overflow in 47 of 50 extra iterations, and
the run was stopped there. The top now holds M2 back by a quarter, as in run T3, which routed with no overflow.
