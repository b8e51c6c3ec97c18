Carnlough-TCI specification
===========================

The trajectory cost integrator scores batches of candidate trajectories against an occupancy grid for a driver-assist
planning SoC. A grid of 8 time layers of 64 x 64 cells is held in 16 SRAM banks, four in each of four copies of the bank
partition ``tci_part``. The top level ``tci_top`` holds eight rasterizer lanes, the scheduler, the request and response
crossbars, the accumulators and the result merge with its running minimum, two candidate buffers and the AXI4-Lite
registers, in a north-south spine between two columns of partitions. The process is ASAP7 and the core clock is
1066.7 MHz (0.9375 ns), the SoC's faster speed grade.

Port and register tables are in the Carnlough-TCI interface description. Figures marked (est.) are estimates
until the run that settles them is named.

Grid
----

The grid has 8 layers (time steps), each of 64 rows by 64 columns. A cell is 16 bits: occupancy ``occ`` in bits 15:8 and
clearance ``clr`` in bits 7:0. A waypoint coordinate ``x`` is the column and ``y`` is the row.

The grid is stored as patches of 2 rows by 4 columns, one patch per 128-bit SRAM word. For a cell at layer ``l``, row
``y`` and column ``x``:

=====================  ===================================================
Quantity               Value
=====================  ===================================================
patch row ``py``       ``y[5:1]``
patch column ``px``    ``x[5:2]``
cell in patch ``c``    ``{y[0], x[1:0]}``, the cell's bits are ``16c+15 : 16c``
word address           ``{l[2:0], py[4:2], px[3:2]}`` (8 bits)
bank                   ``{py[1:0], px[1:0]} ^ g(l)``
=====================  ===================================================

The bank hash is ``g(l) = {1'b0, l[2:0]}``. Each 4 x 4 block of patches covers all 16 banks, so horizontally,
vertically and diagonally adjacent patches always fall in different banks. The same patch on any two different layers
also falls in different banks, because ``g`` differs for every layer. The reference model chose this hash over
``{l[2:0], 1'b0}``, which puts neighbouring layers one bank-bit 1 apart, the same bank difference as two patches a
segment length apart, so lanes walking copies of one candidate kept meeting on one bank (the Reference model
document, section Bank hash, gives the figures). Each bank holds 8 x 8 x 4 = 256 words, so the 16 banks hold exactly one grid.

Banks 0 to 3 are in ``u_part_nw``, 4 to 7 in ``u_part_sw``, 8 to 11 in ``u_part_ne`` and 12 to 15 in ``u_part_se``.
Bank ``b`` is SRAM ``b[1:0]`` of partition ``b[3:2]``.

Grid load
~~~~~~~~~

A grid is loaded as 4096 beats on the grid port, with ``grid_last`` on beat 4095. Beat ``n`` carries the patch at layer
``n[11:9]``, patch row ``n[8:4]`` and patch column ``n[3:0]``, with cell ``c`` in bits ``16c+15 : 16c``.

The first beat accepted of a frame clears the grid-valid flag. The flag is set, and the grid sequence bit toggles, only
when beat 4095 arrives with ``grid_last``. A frame that is misframed leaves the grid invalid and sets the sticky grid
framing error (ERROR bit 0):

* ``grid_last`` on a beat before 4095 ends that frame. The next beat is beat 0 of a new frame.
* Beat 4095 without ``grid_last`` starts a drop. Beats are discarded up to and including the next beat with
  ``grid_last``, and the beat after that is beat 0.

Beats of a misframed frame are still written into the banks, so the previous grid is lost either way.

Candidates
----------

A candidate is eight waypoints, each ``{y[15:0], x[15:0]}`` in whole cells. It arrives as two beats on the candidate
port: beat 0 carries waypoints 0 to 3 and beat 1 waypoints 4 to 7, waypoint ``k`` of a beat in bits ``32k+31 : 32k``. A
batch is 64 candidates, 128 beats, with ``cand_last`` on beat 127. Candidate ``i`` of a batch is beats ``2i`` and
``2i+1``. Framing errors on this port follow the grid port's rules with 127 in place of 4095: the partly written batch
is discarded, and the sticky candidate framing error (ERROR bit 1) is set.

Segment ``k`` (``k`` = 0 to 7) runs from waypoint ``k-1`` to waypoint ``k`` on layer ``k``. Waypoint -1 is the ego
cell, taken from the weight set that the batch uses.

A candidate with any waypoint coordinate outside 0 to 63 is off-grid. It is reported infeasible with cost 0xFFFFFFFF,
with the off-grid flag set, and is not walked.

Walking a segment
~~~~~~~~~~~~~~~~~

A segment from ``(x0, y0)`` to ``(x1, y1)`` visits ``n = max(|dx|, |dy|)`` cells, with ``dx = x1 - x0`` and
``dy = y1 - y0``. The start cell is excluded and the end cell included. The major axis is x when ``|dx| >= |dy|``,
otherwise y. At step ``i`` (1 to ``n``) the major coordinate has moved ``i`` cells towards the end and the minor
coordinate has moved ``floor((2 * i * m + n) / (2 * n))`` cells towards the end, where ``m`` is the minor distance.
This is Bresenham's stepping with the error term started at ``n`` and compared against ``2n``.

A candidate therefore has 0 to 504 cells. A candidate with no cells is reported at once as feasible with cost 0.

Cell cost
~~~~~~~~~

The weight set has, for each layer ``l``, an occupancy weight ``W_occ[l]``, a clearance weight ``W_clr[l]``, a safe
distance ``D_safe[l]`` and an occupancy limit ``OCC_max[l]``, each 8 bits unsigned. A cell on layer ``l`` costs::

    cost = W_occ[l] * occ + W_clr[l] * max(0, D_safe[l] - clr)^2

which is at most 16,646,400 and fits 24 bits. The cell is blocking when ``occ > OCC_max[l]``.

A candidate's cost is the sum of its cell costs in a 32-bit accumulator that saturates at 0xFFFFFFFF. A walked
candidate is feasible when none of its cells is blocking. Its cost is reported whether it is feasible or not.

Results
~~~~~~~

Every candidate gives exactly one result beat. Result beats of a batch leave in any order. The best beat is offered in
the second cycle after the 64th result beat is accepted. It names the feasible candidate with the lowest cost, the
lowest index on a tie, and has the feasible bit clear when no candidate was feasible. Field positions are in the
interface description. Each beat carries the grid sequence bit and the weight-set sequence bit that the batch used, and
the low bits of the batch count.

Batch control
-------------

Grid loading and batch evaluation never overlap. The block is idle, loading a grid or running a batch:

* From idle, a grid frame starts when a grid beat is accepted. The frame ends at its last beat, correctly framed or not.
* A batch starts from idle when a candidate buffer is full and the grid is valid.
* When both are waiting, they take turns. After a grid frame ends, one waiting batch runs before the next grid beat is
  accepted. After a batch ends, a waiting grid load goes first.
* A batch ends in the cycle after its best beat has been accepted, when the result stage's registered done pulse
  reaches batch control.

Each streaming input port has a port register beside it. An accepted beat is held there for one cycle, and the
framing and buffer logic work on the held beat, so no input port reaches logic beyond the port register and the ready.
``grid_ready`` and ``cand_ready`` are registers beside their ports. Each port closes for at least one cycle after it
accepts a beat with its last flag, because the state that decides the next beat's place is known only once the held
last beat has been processed.

Batch control decides whether the grid port may be open in the next cycle, from its own state, the held grid beat,
the grid-valid flag and whether a full candidate buffer waits. ``grid_ready`` then follows:

* In idle it is high, unless a batch waits on a valid grid. A batch starts only in a cycle in which ``grid_ready`` is
  low and no grid beat is held, so the cycle of a batch start never accepts a grid beat.
* During a grid frame it stays high until the last beat is accepted. It is low in the next two cycles, so a waiting
  batch can start in the second of them.
* It is low while a batch runs and rises in the cycle after the batch ends, two cycles after the best beat is
  accepted. A grid beat offered then goes first. Otherwise a waiting batch starts one cycle later.

``cand_ready`` is high while a candidate buffer is free to fill. A batch is scored on the grid that was valid when it
started, and its result beats carry that grid's sequence bit.

A batch runs as follows:

1. The committed weight set and ego cell are copied into the core shadow in one ``clk`` cycle.
2. The eight layer words of the shadow are sent over ``cfg_`` to all four partitions, one per cycle.
3. The lanes fetch and walk the 64 candidates of the buffer, in index order of fetch.
4. Result beats leave as candidates finish, then the best beat. The candidate buffer is freed and the batch count
   increments in the cycle after the best beat is accepted.

BATCH_CYCLES counts both the cycle of the shadow copy and the cycle in which the best beat is accepted, but not the
cycle of the done pulse. It changes only when a batch ends. BATCH_GRANTS counts the grants of the running batch from
its start and holds the count after the batch ends. When both candidate buffers are full, the one filled first runs
first. The batch field of the result beats is the number of batches finished since the core reset, before this one,
modulo 2048.

The cfg transfer is part of the batch time. The batch cycle count (BATCH_CYCLES) runs from the shadow copy to the
acceptance of the best beat. The throughput target is met when, with results accepted at once, a batch of 64
candidates of 64 cells each takes 1,000 cycles or fewer at 8 lanes, bank conflicts included. The target holds for the
sustained workload of the reference model description (Workloads). Batches whose cells crowd onto a few banks take
longer, for example 64 copies of one candidate (``identical.hex``: 1,054 cycles between the best beats of two such
batches run back to back). One grant per bank per cycle means that a batch whose 4,096 cells lie in four banks never
finishes in under 1,024 cycles.

Weights and ego cell
~~~~~~~~~~~~~~~~~~~~

Software writes the layer words and the ego cell into staging registers on ``axi_clk``. A write of 1 to COMMIT bit 0
copies the whole staging set into the committed set and toggles the weight-set sequence bit, in one ``axi_clk`` cycle.
Staging writes after a commit do not touch the committed set. The committed set has reset values (W_occ = 1,
W_clr = 1, D_safe = 0, OCC_max = 255 for every layer, ego at (0, 0), sequence bit 0), so a batch that runs before any
commit uses defined weights. Each batch copies the committed set into the shadow at its start. A commit during a batch
therefore takes effect at the next batch.

Register access
~~~~~~~~~~~~~~~

The AXI4-Lite slave serves the register table of the interface description. Every word that the register table lists is defined. ERROR, COMMIT, EGO and LAYER[0] to LAYER[7] are writable. ID,
STATUS, BATCH_COUNT, BATCH_CYCLES, BATCH_GRANTS and LATENCY[0] to LATENCY[15] are read-only. Every other word from
0x000 to 0xFFC is undefined: 0x014 to 0x01C, 0x04C to 0x07C and 0x0C0 to 0xFFC. A read of a defined word and a write
to a writable word complete with OKAY. A read of an undefined word completes with SLVERR and zero data. A write to an
undefined or read-only word completes with SLVERR and changes no register and no output.
The response is decided from the address alone, in the cycle that the address is accepted, and is registered with
``s_axi_bvalid`` or ``s_axi_rvalid``. Release 1.1 completed every access with OKAY.

Lanes and scheduler
-------------------

Each lane takes the next unstarted candidate of the batch. Among free lanes the lowest-numbered lane takes it, and a
lane that is still walking may take its next candidate into a free result slot, so its walk continues without a gap. Lane ``k`` walks the segments in the order ``k``, ``k+1``,
..., wrapping modulo 8, and skips empty segments. The sum does not depend on the order. The last cell of the candidate
in this order carries the last-cell tag. The number of cells and the last non-empty segment are found when the
candidate is read from the buffer.

A lane presents at most one cell request per cycle: bank, word address and cell in patch. It holds the request at its
head in a register, with the following request precomputed in a second register, so that a grant only shifts the
pair. The scheduler compares the head banks of all lanes and, for each bank, grants the requesting lane that follows
the bank's round-robin pointer, which then moves past the granted lane. The pointers are reset by ``rst_n`` and are not reset between batches. Every lane gets one grant bit in the same cycle.
A lane that loses presents the same request again in the next cycle.

The grant is the last signal of the cycle to settle, after the head registers of all lanes have passed through the
scheduler. The lane therefore works out the next value of every register that the grant steers (the walk state, the
stepper and the request pair) from its registers twice, once as if granted and once as if not, and the grant only
selects between the two at the registers. Both values are kept through synthesis, which maps each lane on its own,
sees the grant as an early input and would otherwise fold it back into the next-state logic. The lane behaves exactly
as that of release 1.2, which ``make lane-proof`` proves for every lane index.

A lane may start a candidate only while one of its two result slots is free for it. A lane's candidates in flight and
results waiting therefore number at most two, and a lane can start its next candidate while the previous result waits.
While ``res_ready`` is low the slots fill and the lanes stop at candidate boundaries. Costs already in flight still
land in the accumulators.

Result slots follow these rules, which the protocol models check (the Protocol model document):

* A lane reserves a slot when it fetches a candidate, before its cells are known. An empty or off-grid candidate fills
  its slot at once.
* A slot is freed when its beat moves into the result output register, not when the beat is accepted.
* Each lane closes its slots in fetch order, so the last-cell tag always closes the oldest slot still being walked.
* The candidate buffer has one read port, so at most one lane fetches per cycle.
* The running minimum is updated when a result beat is accepted.

Grant-to-cost pipeline
~~~~~~~~~~~~~~~~~~~~~~

The latency L is counted from the cycle in which the scheduler asserts a grant to the cycle in which the cost is held
in the lane's input register. Every bank has the same stages, so L is the same for every bank and each lane receives its
costs in grant order. A lane keeps only an L-deep delay line of ``{valid, last cell}`` tags and no reorder storage.

=====  ======================================================  =========
Cycle  Stage                                                   Level
=====  ======================================================  =========
0      grant                                                   top
1      request crossbar register (8:1 per bank)                top
2      partition input register (``req_``)                     partition
3      SRAM read                                               partition
4      cell select (8:1 of 16 bits), layer's weight word       partition
5      clearance shortfall, blocking flag                      partition
6      shortfall squared, ``W_occ * occ``                      partition
7      ``W_clr`` times the square                              partition
8      sum                                                     partition
9      partition output register (``rsp_``)                    partition
10     spine register beside the partition                     top
11     response crossbar (16:1 per lane), lane input register  top
=====  ======================================================  =========

L = 11, within the limit of 12. A request on the partition's ``req_`` ports in cycle ``c`` gives its cost on the
``rsp_`` ports in cycle ``c + 8``. No stage holds two multipliers in series. Each partition input and output is a
register, so the partition's port budgets are the same in all four positions.

Each bank has a latency monitor. It samples one grant to its bank when idle, counts the cycles until that cost reaches
the granted lane's input register, and holds the count for AXI4-Lite.

Clocks, resets and modes
------------------------

===========  ===========  ========================  =============================================
Clock        Port         Period                    Domain
===========  ===========  ========================  =============================================
``clk``      ``clk``      0.9375 ns (10 ns shift)   all but the AXI4-Lite slave
``axi_clk``  ``axi_clk``  1.875 ns (10 ns shift)    AXI4-Lite slave and its registers, top only
===========  ===========  ========================  =============================================

``axi_clk`` is ``clk`` divided by two outside the block, so its rising edges coincide with every second rising edge of
``clk`` at the ports. Paths between the two clocks are timed with one ``clk`` period and need no synchronizer. The
``axi_clk`` tree is balanced to the ``clk`` tree at the crossing registers. Setup uncertainty is 28 ps and hold
uncertainty 8 ps, with 5% on-chip variation on cells and nets and 10% on the SRAMs, which have typical views only.

Clock trees
~~~~~~~~~~~

In the partition the tree is built for the registers and clock gates, with BUFx8 and BUFx12 leaves in clusters of at
most 12 sinks within 25 um, so that no clock pin sees more than 60 ps of slew at TT. The four SRAMs are taken off the
tree and fed each by a buffer of its own from the trunk. They are then clocked about 190 ps ahead of the registers
that drive their inputs, which covers their 50 ps input hold and gives the read the same time. The routed partition
has a mean clock arrival of 282 ps at SS at its registers, which its views state for the top.

The top's clock is a designed distribution rather than the tree builder's default. A root buffer (BUFx16f) at the
``clk`` port drives one trunk buffer (BUFx24) at the middle of the spine's crossbar region, and its net, the trunk,
runs up the centre of the spine from the south edge to the candidate buffers. The trunk has these taps, each a BUFx12
on the spine's centre line:

- one for each partition, level with the partition's ``clk`` pin, whose buffer drives that pin alone
- one for each band of the spine south of the candidate buffers (six bands of 22.8 um at run T8), and one for the
  band beside the buffers, feeding the band's clock gates and a region buffer placed at the centre of its free
  registers
- one for the two candidate buffers, which feeds a BUFx12 beside each macro's ``clk`` pin. The pins stand at the
  macros' north corners, 47 um north of the tap, and take 25 fF each; fed by the tap alone, run T8b's global route
  read 123 ps of clock slew on them at TT.

Both trunk nets are routed on M6 and M7 only, under a non-default rule of 0.16 um width and 0.072 um spacing. The
layers' width table allows 0.032 um and then 0.16 um, so twice the default width (0.064 um) cannot be drawn there, and
0.072 um is the kit's spacing for any wire wider than the default, more than twice the default 0.032 um. M5 is left
out because its shapes must be rectangles, which the wide wires broke where they met the taps' vias. The trunk is
routed alone, in its own stage after the repair that follows the tree, and is then held as fixed shapes while every
other net is routed, in global route, in detailed route and in the ECO stage's reroute. The held copies on M3 and M4
are grown by M3's corner spacing, 0.02 um, because the router left a neighbour's corner that close to the trunk's via
stack in runs T12 and R3. Its buffers and their loads
are fixed and kept from repair from that stage on. The extracted trunk is reduced to a pi model at each driver and an
Elmore delay to each load, which the balance on global route applies over the estimates of the other nets. The local
trees are routed at the default rule.

Every clock gate is placed at the centre of the registers that it gates before the tree is built, so that its branch
stays inside its region. The tree builder then builds only local trees, below each region buffer, each tap and each
gate (BUFx8 and BUFx12 leaves in clusters of at most 12 sinks within 25 um, as in the partition). A buffer of these
trees whose loads' centre lies more than 15 um away is then moved to that centre and kept off the macros: at run
T8b one buffer of the grid loader's gated clock stood 34 um from its seven registers, at up to 79 ps of clock slew
at TT on global route. ``axi_clk`` has the
same structure without a trunk: a root buffer at its port, a tap beside its registers for its gates, and a region
buffer for its free registers. All clock buffers are RVT, as in the partition's tree, so that the insertion delays of
both levels scale alike between SS and FF.

The insertion budget follows from the partition. Its registers see the arrival at its ``clk`` pin plus its own mean
insertion of 282 ps (at SS, from the routed partition's views), and the top's registers on the other side of each
partition port must be clocked with them. The partitions are therefore fed first, straight from the trunk, and every
other branch is delayed to meet a target of the partitions' mean pin arrival plus 282 ps. The allowed spread is set by
the shortest paths across the partition boundary: a partition output register reaches the top's spine register in little
more than a clock-to-output (est. 30 to 40 ps at FF), against 8 ps of uncertainty and the capture register's hold time,
so the top's registers may be at most about 25 ps later than the partition's. Each region's mean is therefore held
within 10 ps of the target, each gate's registers within 12 ps of their region's, and no top register may be more than
40 ps from the mean. This keeps the port registers inside sign-off's port skew limit of 5% of the period (46.9 ps for
``clk``). The candidate buffers are clocked 100 ps
ahead of the target, which covers their 50 ps input hold without hold buffers while their 300 ps clock-to-output still
meets the fetch registers' hold. The ``axi_clk`` registers are brought to the same target, so that the crossing
registers are level.

The balance is made by delay buffers (BUFx4), one a round, placed by the pin that they delay. The delay ahead of a
partition's ``clk`` pin is a BUFx12f instead, for the reason given under hold at FF below. A tap whose branches
are all early is delayed as a whole, and otherwise each early gate or region buffer is delayed alone. Once the trunk
is routed its loads keep their pins, so a delay for a tap, a partition or the candidate buffers then goes after the
trunk's load, on its output, instead of ahead of it. If some branch
is later than the target by more than 10 ps, the partitions' pins are delayed first, by at most three buffers. The
same balance runs again on global route's parasitics before the last repair, because the routed clock nets differ from
the tree's wire estimate. Each run reports the arrival by region at both points. The balance only adds delay, so the
ECO stage reads the arrivals once more on the routed extraction and removes the delay buffer ahead of any gate or
region buffer whose registers arrive more than 20 ps after the mean of the top's registers, as long as that branch
ends no more than 10 ps early.

With 5% on-chip variation on about 480 ps of insertion, every port and shift path at the top needs some 30 to 70 ps of
hold delay. Hold repair at the top may therefore use the kit's HB delay cells, which give about twice a BUFx2's delay
in 1.4 times its area.

Resets
~~~~~~

``rst_n`` (``clk``) and ``axi_rst_n`` (``axi_clk``) are active low and synchronous to their own clock. Each is
registered at the port and sent through a register tree in which every leaf is three registers from the port. The
partitions' leaves are their own input registers. A reset therefore reaches every leaf of its domain in the same cycle
and lasts there exactly as long as at the port. Only control state (valids, counters, state machines, pointers and the
staging and committed registers) is reset. Data registers are not. Registers with a reset are never behind a clock
gate whose enable excludes the reset.

The minimum length of each reset is three cycles of its own clock: ``rst_n`` low at three consecutive rising edges of
``clk``, and ``axi_rst_n`` low at three consecutive rising edges of ``axi_clk``. Every register that holds control
state is cleared directly by its leaf, and no control register depends on another being cleared first. Port ready and
valid outputs are registers cleared by their leaf, so no port accepts a transfer while the logic behind it is in reset.
The port registers' valid bits are cleared by the same leaves. On the core ports, a transfer whose handshake completes
in the three cycles between the port sampling ``rst_n`` and the leaves acting is lost with the rest of the reset
state. The AXI4-Lite slave's valid, ready and response registers are also cleared from the ``axi_rst_n`` pin, so
``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the first ``axi_clk`` edge that samples the reset low, and a
handshake at that edge takes no effect and gets no response. After the reset ends at the port, the readies stay low
for three more cycles while the leaves are still in reset. A shorter reset leaves the core port readies and the AXI
readies high in the first cycles after the release, and a transfer accepted there is then cleared by the leaves. After
a reset of the minimum length, a sender that raises valid in the first cycle after the reset (the cycle after the
first edge that samples it high) loses nothing.

A core reset alone abandons the batch and the grid (the grid becomes invalid and its sequence bit returns to 0), empties
both candidate buffers, clears the framing error bits, the batch count and the latency monitors, and drops any result
beat not yet accepted. The AXI4-Lite registers keep their values. After ``rst_n`` a sender starts again at beat 0 on
both input ports.

An AXI reset alone returns the staging and committed registers and the weight-set sequence bit to their reset values
and ends any AXI transaction in progress without a response. A batch in progress finishes with the shadow it copied at
its start.

Modes and test
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 and both clocks run at 100 MHz. Register groups with a
common enable are clocked through ``tci_clock_gate``, which wraps the kit's ICG cell with its test enable on
``scan_en``. Scan ports stand in the RTL with their outputs tied low. The flow swaps flip-flops for scan flip-flops and
stitches 8 chains in the partition and 8 at the top. The top's RTL already runs chain ``k`` from ``scan_in[k]`` through
chain ``k`` of ``u_part_nw``, ``u_part_sw``, ``u_part_se`` and ``u_part_ne``, and the flow keeps these connections. It
stitches the top's own scan flip-flops after ``u_part_ne`` and ends the chain at ``scan_out[k]``. The ``clk``
flip-flops are cut by x into eight columns across the spine, one a chain, and each column is walked from the north end
of the spine down to the south edge in 5 um bands, so each chain ends near its port. Chain 0 ends with the ``axi_clk``
flip-flops of the AXI4-Lite slave, behind the lockup latch ``scan_lockup_clk_to_axi``, which is clocked by ``clk`` and
open while ``clk`` is low. Chain 0 takes that many fewer ``clk`` flip-flops, so the top's parts of the chains differ in
length by at most one.

Memories
--------

==================  =====  ==================  ===============================================
Macro               Count  Size (um)           Use
==================  =====  ==================  ===============================================
fakeram_256x128     16     16.72 x 84.0        grid banks, four in each partition
fakeram7_64x256     2      33.25 x 46.8        candidate buffers, one word per candidate
==================  =====  ==================  ===============================================

Both are single-port with read data valid in the cycle after the read and unknown otherwise, and pins on one vertical
edge on M4. They are reached only through ``tci_grid_sram`` and ``tci_cand_sram``. The kit's model of fakeram_256x128
ORs a write into the old word and it has none for fakeram7_64x256, so the project's own overwrite models stand for both
in simulation. Their access time at the typical corner is 218 ps and their setup 50 ps. Every macro input needs about
50 ps of hold, which the clock and area plans allow for.

Size
----

The requirements estimate 21,000 cells for the partition and 17,000 for the top's own logic, 101,000 as placed. Trial
synthesis (runs P1 and T1 in runs/) gives a smaller partition and a larger top:

=====================  ==============  ==================================  ================
Level                  Synthesis       Placement (taps included)           Four partitions
=====================  ==============  ==================================  ================
``tci_part``           11,127          13,415 (1,975 taps)                 53,660
``tci_top`` own logic  35,573          38,080 (2,451 taps)
Total                                  92,910
=====================  ==============  ==================================  ================

The hold buffers at the 16 grid SRAMs and 2 candidate buffers (about 690 and 1,300 each in the plan's estimate) and the
clock trees are not in these counts. The lanes and the response crossbar are about 1,700 and 6,200 cells in synthesis,
against the plan's 900 and 3,700, so each lane moves the total by about 2,000 cells.

Without hold buffers, 10 lanes (about 96,000) would come nearest 101,000. With the plan's hold-buffer estimate of about
13,000 the corrected total is about 106,000 at 8 lanes, and 6 lanes (about 102,000) would come nearest. The choice
therefore rests on the hold-buffer count, which the first pass with a clock tree measures. Until then the lane count
stays at the planned 8, and the corrected estimate is 92,000 placed before hold repair and about 105,000 after it.

Floorplan
---------

The die holds the west column (``u_part_nw`` over ``u_part_sw``, orientation R0), the spine, and the east column
(``u_part_ne`` over ``u_part_se``, mirrored about the vertical axis, MY). Plain channels between partitions are at most
10 um wide. The grid load enters on the north edge. Candidates, results, AXI4-Lite, clocks, resets and scan use the south
edge.

Spine
~~~~~

The spine holds the lanes, scheduler, crossbars, result merge, batch control and AXI4-Lite registers, with the two
candidate buffers side by side across its north end. Each partition has its crossbar pins (``req_`` and ``rsp_``) in
the southern 44% of its spine edge, so they span y = 1 to 42 um beside the south partitions and y = 95 to 136 um beside
the north ones. The buffers stand above that span, from y = 139 um to the core's north edge, and the request and
response buses of all four partitions meet in one region of the spine below them. The scheduler, lanes, response
crossbar, accumulators and min-tree are placed in the middle of that region, each partition's spine registers beside
its own pins, and the result and AXI4-Lite ports at the south edge.

The west buffer is mirrored, so the two buffers' pin edges face each other across a pin channel of 8.64 um. Their
read data leaves the channel southwards to the candidate fetch, and their write data comes up from the candidate port
register at the south edge, a non-critical path of up to 185 um to the farthest data pin. M5 to M7 are free over the buffers (they block M1 to
M4), so the grid port's pins on the north edge are all on M5 and reach the spine over the buffers. Between each buffer
and the north partition beside it is a keep-out of 1.08 um, a gap of 2.16 um and the buffer's halo of 1.08 um. The
north partitions' grid-write, configuration and scan pins face that gap, and their M4 pins are reached by vias to M5
inside it.

The spine's least width is therefore 2 x (33.25 + 2 x 1.08) + 8.64 + 2 x (1.08 + 2.16) = 85.94 um. Trial synthesis needs
less: 4,860 um2 of cells, with 519 um2 for scan, 192 um2 for hold buffers at the candidate buffers and 15% growth, held
to 60% utilization of the spine less the buffers. The spine is 85.968 um and the die 288.252 x 188.190 um (run T8). The
partitions of one column are 2.28 um apart, a plain channel with no rows. The rows beside and between the candidate
buffers hold cells and are part of the spine, not plain channels. The grid load enters the grid port register at the
north end of the spine, and the grid-write register behind it drives the grid-write ports of all four partitions, so the
partition's input budget holds at the farthest partition. The candidate port register and the result output register
stand at the south end, beside their ports.

The first layout stacked the two buffers at the south end of the spine, between two 12 um register strips. There the
south partitions' crossbar buses, their capture registers and their clock branches were squeezed into the strips and
met the rest of the spine at the buffers' north end. Run T7 showed the congestion, the late capture clocks (130 to 190
ps after the partitions' launching registers), the worst slews and the slowest detailed routing all at that place.
The other arrangement that clears the crossbar span, both buffers at the south end with the partition's pin order
reversed, needs a new partition run and puts the south partitions' grid-write pins beside the buffers instead, far
from the grid port on the north edge. It was not run.

Partition
~~~~~~~~~

Every partition pin is on its spine edge (east for R0), in one fixed order, so the mirrored copies present their pins on
their own spine edge in the same vertical order. The four SRAMs stand upright along the south edge in two facing pairs.
Each pair's pin edges face a shared channel that holds those two banks' cell selects and cost stages. The band north of
the SRAMs and the strip along the spine edge hold the port registers, the weight table and the grid-write register.
Signals route on M2 to M6.

The fixed widths set the core's width. The SRAMs are 84.0 um tall and 4 x 16.72 = 66.9 um wide together, and two
pin-edge channels of 12 um and a spine-edge strip of 7 um make the core 97.902 um wide. The strip and the band above
the SRAMs hold about 300 port and grid-write registers. Utilization is the area of standard cells (logic, scan, clock
tree, repair buffers and taps, but not fill or decap) over the core area less the SRAM footprints.

The height follows from the first routed pass (run P2), which placed 1,733 um2 of standard cells with scan, clock
tree, hold and repair buffers and taps. The weight words moved into the cell-select stage after that run add 128
flip-flops (42 um2), for 1,775 um2. At 56% these need 3,170 um2 beside the 5,618 um2 of SRAM footprints, a core of
8,788 um2, which is a square of 93.7 um. At the fixed width the core is 89.76 um tall, taken down to 332 rows of 0.27
um, so the core is 97.902 x 89.64 um and the die, with a 1.08 um margin, 100.062 x 91.80 um (9,185.7 um2). The SRAMs
with their 1.08 um keep-out leave a band of 3.5 um above them. The RTL was frozen at commit 88dc0b5 with this outline,
whose die area is the ceiling for the partition.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on the M6 straps. M5 straps cross
the SRAMs' M4 supply pins. The partition's abstract draws each M6 supply strap as abutting pieces of at most 5.4 um,
since the drop analysis takes a block's current from the centre of each supply pin shape, while the partition's own
grid gives it up all along the strap. The top has the same lower grid in the spine, and M7, M8 and M9 straps over the
whole die: M7 0.544 um wide with a strap of each net every 10.8 um, M8 and M9 2.0 um wide (M8's maximum width) with a
strap of each net every 12.5 um. M7 joins the partitions' M6 pins, and signals never use M8 or M9. The supply enters
from bumps, one VDD and one VSS bump in each 50 um by 50 um tile, fed on the M9 straps under each bump. The tiles form
a 6 x 4 array centred on the die. Both bumps of a tile sit on its north-south centre line, VDD a quarter tile up from
its south edge and VSS a quarter tile down from its north edge, so that the bump columns stand symmetric about the
die's centre and the mirrored partitions see the same bumps. Each bump is taken as a 16 um pad that feeds the straps
of its net under it at points every 4 um. ``make top-early-ir`` runs the drop of the top's grid on the partition
abstracts, before placement, and fails above the top's share. Static IR drop is held to 3% per rail in total, shared
as 0.5% for the partition grid and 2.5% for the top grid above the partition pins, at SS. Each grid SRAM counts
4.27 mW and each candidate buffer 2.14 mW at full rate.

Timing and port budgets
-----------------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with extracted parasitics and 5% on-chip variation. RVT is
the base flavour, and LVT and SLVT are used by repair, with SLVT at most 32% of each level's cells.

==================================  =======  ===========  =====================
Top interface                       Clock    Max (ns)     Applied to
==================================  =======  ===========  =====================
grid load                           clk      0.483        inputs and outputs
candidates                          clk      0.394        inputs and outputs
results                             clk      0.352        inputs and outputs
AXI4-Lite                           axi_clk  0.882        inputs and outputs
==================================  =======  ===========  =====================

The requirements give one delay for each interface at 1.0 GHz, scaled here to the faster grade. It applies to both
directions of the handshake. Minimum delays are 0. All budgets count from the mean clock arrival at the registers. Every
top-level port is met by a register beside it. A streaming input passes at most the handshake gate and the ready's
two-way select before its first register, and every ready, valid and data output is a register output. ``res_ready``
reaches only the result output stage, whose done pulse is registered before batch control and the candidate buffers see
it. The partition's budgets are 0.48 ns for inputs and for outputs, minimum 0, derived under Speed grade below. The
top's share of a partition crossing is the spine wire from its register beside the partition edge, and the partition's
share is the path from pin to port register.

The partition's timing views give each input a single setup and hold value, whatever the edge at the pin, while its
own sign-off drives every input from a BUFx2. Each input pin of the views therefore carries a transition limit of
100 ps, which the top's repair meets and sign-off checks; at 100 ps a BUFx2 driving 23 fF is 17 ps slower than at
20 ps (the kit's SS table). Without the limit, run T8b's global route had partition inputs at up to 468 ps, and a
279 ps edge on ``u_part_nw/scan_in[0]`` left the flat timing 64 ps short where the top's own timing read +21 ps.

The routed partition's last setup and hold misses are closed by an ECO on its filled database that changes only the
threshold voltage of cells. A cell keeps its footprint and pins in every flavour, so no wire moves. Setup takes faster
flavours on the failing paths. Hold takes a faster flavour on the last clock buffer ahead of the capturing register,
as long as setup stays met, because the flip-flops are RVT already and faster flip-flops need more hold.

The top's ECO stage repairs setup and hold and then routes the whole top again, which moves setup by up to 15 ps
either way. The same threshold-voltage swaps then follow on the rerouted extraction, with the hold delay cells kept
as they are, since the resizer counts a delay cell and a buffer of the same size as flavours of one cell. Both
stages read the constraints again once the extraction is loaded, because the port budgets count from the register
nearest the mean clock arrival, and that register is chosen when the constraints are read.

Speed grade
-----------

Release 1.3 runs the block at the SoC's faster speed grade, whose memory interface is LPDDR5X-8533. The core clock is
8,533 MT/s divided by eight, 1066.7 MHz (0.9375 ns), and ``axi_clk`` stays the core clock divided by two. The shift
clock, the uncertainty, the on-chip variation and the corners do not change. Each top port budget keeps its share of
the period and is the 1.0 GHz figure times 0.9375, rounded up to the picosecond. Full-rate macro power scales with the
clock.

=======================================  ==========  ==========
Quantity                                 1.0 GHz     1.067 GHz
=======================================  ==========  ==========
``clk`` period                           1.0 ns      0.9375 ns
``axi_clk`` period                       2.0 ns      1.875 ns
grid load budget                         515 ps      483 ps
candidate budget                         420 ps      394 ps
result budget                            375 ps      352 ps
AXI4-Lite and ``axi_rst_n`` budget       940 ps      882 ps
``rst_n`` and scan budget (half cycle)   500 ps      469 ps
partition input and output budget        550 ps      480 ps
grid SRAM power                          4 mW        4.27 mW
candidate buffer power                   2 mW        2.14 mW
``clk`` port skew limit in sign-off      50 ps       46.9 ps
balance bound at port registers          50 ps       40 ps
=======================================  ==========  ==========

The grade is a new implementation of release 1.2's RTL with the same cycle behaviour. Both levels are built from
synthesis, including the AXI4-Lite error responses that release 1.2 put into release 1.1's routed top by a functional
ECO, and that ECO flow is no longer part of ``make signoff``. The outline, the floorplan and the four partition
positions, the channels, the layers, the clock trunk rule, the SLVT limit, full scan and clock gating and the IR shares
are as before. The latency stays 11 cycles at every bank.

The testbench and its data are held as they are. The top's sign-off configuration holds the workload batch at exactly
735 cycles and the identical-candidate batch at exactly 1,054 (goals on ``bench_batch_cycles`` and
``bench_identical_batch_cycles``), because the bench alone holds a batch only to 1,000 cycles and a cost sum does not
depend on grant order. A workload batch therefore takes 735 x 0.9375 ns = 689.1 ns, against 735 ns at 1.0 GHz. The
bench, the gate-level simulations and the power workload take their clock periods from the design description, which
carries 0.9375 ns and 1.875 ns.

Partition budget
~~~~~~~~~~~~~~~~

A partition crossing is divided between the two levels, and one set of partition budgets holds in every position and
orientation. At 1.0 GHz the partition's 0.55 ns left it 1000 - 28 - 550 = 422 ps for its own part of a crossing. The
top's share was measured on release 1.2's routed design (run R5) in a flat timing session at SS in func mode
(``make partition-budget``). The share of an input is the arrival at the first cell inside the partition less the
mean clock arrival at the partition's registers. The share of an output is what the top takes from the last cell
inside the partition to its capturing register, with setup and uncertainty included. Scan crossings are left out,
because ``scan_en`` is held in func mode and the shift period is 10 ns. The largest share in each group at run R5 is:

=============  ========  ===========================  =====  =========
Position       Requests  Grid writes, configuration   Reset  Responses
=============  ========  ===========================  =====  =========
``u_part_ne``  184.5     303.6                        139.6  279.8
``u_part_nw``  192.1     328.7                        102.4  300.5
``u_part_se``  225.6     329.3                        84.9   264.1
``u_part_sw``  282.8     370.2                        96.2   253.8
=============  ========  ===========================  =====  =========

All figures are in ps. The budget at the new grade is 0.48 ns for every input and output, in all four positions and
both orientations. It leaves the partition 937.5 - 28 - 480 = 429.5 ps, no less than its part at 1.0 GHz, and the
whole 62.5 ps cut in the period falls on the top's side. The largest share, 370.2 ps on the grid writes into
``u_part_sw``, stays 109.8 ps inside the budget. On run R8's routed design the largest share is 475.9 ps, on the
same grid writes, 4.1 ps inside the budget.

Trial placement
~~~~~~~~~~~~~~~

Run T14 synthesised and placed both levels with the flow at 0.9375 ns (``make part-trial`` and ``make top-trial``),
the top with partition views taken from the placed partition. Timing is at SS with ideal clocks, and the scan
flip-flops, clock gates, on-chip variation and uncertainty are in. Before placement repair the logic is RVT. The only
other cells then are the placer's own buffers (805 in the partition and 3,592 at the top, all LVT), which repair removes
before it starts.

==========  ==============  ==========  ==================================
Level       Stage           Worst (ps)  Endpoints under 0 / 30 / 60 ps
==========  ==============  ==========  ==================================
tci_part    before repair   -681.4      1,145 / 1,218 / 1,300
tci_part    after repair    +0.8        0 / 350 / 841
tci_top     before repair   -136.2      646 / 848 / 1,109
tci_top     after repair    +8.1        0 / 185 / 612
==========  ==============  ==========  ==================================

Before repair the partition's misses are all on the unbuffered ``scan_en`` net (1,300 loads) into the scan
flip-flops, which repair buffers. Its repair reached +15.6 ps, and legalization took 15 ps of it back. The worst
endpoint groups at run T14 are these, with the start point where the report gives it:

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 24

   * - Level and stage
     - Endpoint group
     - Slack (ps)
     - From
   * - partition, after repair
     - ``u_bank0/u_cost/scale_high_product``
     - +0.8
     - ``square_value``
   * -
     - ``u_bank0/u_cost/cost``
     - +11.2
     - ``scale_occ_product``
   * -
     - ``u_bank2/u_cost/scale_high_product``
     - +11.3
     -
   * -
     - ``u_bank3/u_cost/scale_low_product``
     - +11.4
     -
   * -
     - ``u_bank1/u_cost/scale_high_product``
     - +13.9
     -
   * -
     - ``u_bank1/u_cost/square_value``
     - +14.8
     - ``lookup_shortfall``
   * - top, before repair
     - ``u_lane/error``
     - -136.2
     - ``u_lane/head_valid``
   * -
     - ``u_lane/remaining``
     - -127.1
     - ``u_lane/head_valid``
   * -
     - ``u_lane/step_y``
     - -124.3
     - ``u_lane/head_valid``
   * -
     - ``u_lane/step_x``
     - -120.1
     - ``u_lane/head_valid``
   * -
     - ``u_lane/step_minor``
     - -119.5
     - ``u_lane/head_valid``
   * -
     - ``u_lane/pending``
     - -113.0
     - ``u_lane/head_valid``
   * -
     - ``u_lane/step_length``
     - -109.8
     - ``u_lane/head_valid``
   * -
     - ``u_lane/next_select``
     - -109.0
     - ``u_lane/head_valid``
   * -
     - ``u_lane/next_bank``
     - -89.6
     - ``u_lane/head_valid``
   * -
     - ``u_lane/next_addr``
     - -81.8
     - ``u_lane/head_valid``
   * -
     - ``u_engine/u_fetch/offer_minor``
     - -45.8
     - ``u_batch_ctrl/ego_x``
   * -
     - ``u_engine/u_fetch/offer_length``
     - -45.5
     - ``u_batch_ctrl/ego_x``
   * - top, after repair
     - ``u_engine/u_fetch/offer_length``
     - +8.1
     - ``u_fetch/point_x``
   * -
     - ``u_engine/u_fetch/offer_minor``
     - +10.6
     -
   * -
     - ``u_engine/u_result/output_beat``
     - +11.3
     - a lane's ``release_slot``
   * -
     - ``u_lane/pending``
     - +12.8
     - ``u_lane/head_select``
   * -
     - ``u_lane/step_x``
     - +13.9
     - ``u_lane/head_valid``
   * -
     - ``u_lane/g_slot`` cost
     - +15.0
     -
   * -
     - ``u_lane/head_select``
     - +15.5
     - ``u_lane/step_minor``
   * -
     - ``u_lane/next_select``
     - +16.1
     -

In the partition every worst group after repair lies in the cost stage's multiplier cones. At the top the grant loop
is the worst class before repair, and the result merge's ``output_beat``, the worst path of releases 1.1 and 1.2,
stays among the worst after it. After repair the cells divide as follows:

===========  ============  ======  ======  =======
Level        Cells         RVT     LVT     SLVT
===========  ============  ======  ======  =======
tci_part     11,947        91.4%   7.3%    1.3%
tci_top      37,131        91.4%   5.7%    2.9%
===========  ============  ======  ======  =======

Both levels meet at placement with 8.6% of their cells at LVT or SLVT. The first full build at the grade, run R6,
kept release 1.2's RTL. Its top met after placement repair (+41.1 ps with 40 ps asked), but after the clock tree the
grant loop came back at -137.6 ps and repair ended at -13.6 ps, and on global route it ended at -28.6 ps, every time at
a lane's ``error`` register from another lane's ``head_valid``. About 340 ps of that path lie in the scheduler and
350 ps in the lane after the grant. Launch and capture hang from different clock regions, so of the on-chip
variation on their 440 to 500 ps of insertion only 16 ps is credited back. The lane was therefore changed inside the cycle as described under Lanes and
scheduler. Trial T15 synthesised and placed the top with the changed lane on R6's partition:

=================================================  =============  ============  ============
Lane                                               Repair margin  Before (ps)   After (ps)
=================================================  =============  ============  ============
release 1.2's (run T14)                            15 ps          -136.2        +12.8
next state for both grants, folded by synthesis    40 ps          -162.7        +30.7
next state for both grants, kept                   40 ps          -67.2         +36.8
=================================================  =============  ============  ============

The figures are the lanes' worst groups before and after placement repair. The kept form needs about 100 ps less of
repair. Its top's worst path after repair is a scan input of
``u_part_nw`` (+26.2 ps). The changed lane is proved equal to release 1.2's, output by output and register by
register from reset, for all eight lane indices (``make lane-proof``), with a control that leaves one reset out and
must fail. Useful skew is not used.

Run P6, a development build of the partition and not a release, took the flow through the clock tree and global route
at 0.9375 ns. After the clock tree its worst paths ran from ``scan_en`` into the clock gates' test enables (-2.7 ps).
These paths are a flow artefact, because sign-off holds ``scan_en`` by case analysis in func mode. The partition's flow
constraints now give them ten core cycles, as the top's flow already did, and the partition's timing views are written
without this exception. In the same run, hold repair without a setup margin (1,350 hold buffers and their
legalization) took setup from +25.1 to +4.6 ps.

Threshold voltage and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to RVT, and setup repair spends LVT first. Each repair runs with SLVT barred, and only the endpoints
that LVT, sizing and buffering leave short are repaired again with SLVT allowed. At each level LVT is held to at most
30% and SLVT to at most 8% of the cells, well under the SLVT limit of 32%. Each stage reports the shares, and
``make targets`` (check ``vt_budget``) holds the final figures to this budget. The three flavours share footprints,
and a swap moves no cell and adds no area. On a routed database only a cell's flavour may change, and there the
top's swap stage offers every flavour at once: with SLVT barred, the resizer's swap sized a cell up where its next
flavour was barred (24 cells at run R7), which the swap check caught. The partition's ECO runs the same check.

============================================  ==============  =========================
Stage                                         Setup margin    Setup margin kept by
                                              of repair (ps)  hold repair (ps)
============================================  ==============  =========================
placement                                     40              no hold repair
after the clock tree                          25              20
global route                                  15              10
partition's threshold-voltage ECO             15              setup must stay met
top's ECO stage                               10              5
top's swap stage                              15              setup must stay met
============================================  ==============  =========================

The placement margin covers what legalization takes back (15 ps in the partition at run T14) and what the clock tree
costs. Hold repairs have kept a setup margin since run P6.

Hold at FF is repaired after the threshold-voltage work, since the faster cells also shorten the short paths. The
partition's ECO brings hold to 5 ps above zero where its clock-buffer swaps can, because flat timing read hold inside a
partition up to 6 ps worse than the partition alone. A BUFx4 ahead of a partition's ``clk`` pin gave 25 ps of slew at
the pin, which cost the flat run's worst hold 0.4 ps in release 1.1 and left it at +0.6 ps at FF in releases 1.1 and
1.2 (runs R4 and R5). The BUFx12f that replaces it keeps the slew at the pin to that of the trunk's tap.

Sign-off allows the port registers of a clock to stand at most 5% of its period from their mean, which is 46.9 ps for
``clk``. The clock balance's own bound is 40 ps, and the top's ECO stage reports the port registers' clock arrival
against it at SS on its extraction. Release 1.2 measured 39.4 ps for ``clk`` at sign-off (run R5).

Dynamic power is expected to rise about 7% with the clock, and SLVT adds leakage. The top's drop is therefore
expected near 1.4% (est.) against its share of 2.5%. Release 1.2 read 1.28% on VDD and 0.92% on VSS at 129.44 mW
(run R5).
