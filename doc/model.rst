Reference model
===============

The reference model (``model/tci_model.py``) is a Python description of the integrator at two levels. The functional
part walks candidates, maps cells to banks and words, and forms every result beat and the best beat exactly as the
specification states them. The timing part steps a batch cycle by cycle through the lanes, the scheduler and the
result port, and counts the batch cycles and grants. It uses the Python 3.11 standard library only.

Functional model
----------------

The functions follow the specification's sections on the grid, walking a segment, cell cost, results and register
access:

=====================  ==============================================================================
Function               Behaviour
=====================  ==============================================================================
``walk_segment``       Bresenham walk with the minor step ``floor((2im + n) / 2n)``, start cell excluded
``walk_order``         cells of a candidate as ``(layer, y, x)``, starting at a given segment
``cell_address``       bank, word address and cell in patch for a given bank hash
``cell_cost``          weighted occupancy plus weighted squared shortfall, and the blocking flag
``evaluate``           saturating 32-bit sum, feasibility, off-grid and empty candidates
``best_result``        lowest cost among feasible candidates, lowest index on a tie
``batch_results``      every result of a batch and its best result
``Result.beat``        the 64-bit result beat as laid out in the interface description
``grid_beats``         the 4096 grid load beats of a grid
``register_response``  OKAY or SLVERR for a read or write, from the word's kind (``register_word``)
=====================  ==============================================================================

A waypoint coordinate is taken as a 16-bit unsigned value, so a coordinate read as negative is also off the grid.
``python3 model/tci_model.py --self-test`` checks these functions against hand-worked cases, among them a 504-cell
candidate that saturates, an empty and an off-grid candidate, a rotated walk order, a tie for the best beat and the
address of cell (22, 13) on layer 3 (bank 10, word 101, cell 6). It also checks the round-robin grant order, the
timing of a batch of one-cell candidates on a single lane, and the kind and response of every word of the register
map.

Batch timing model
------------------

Cycle 0 is the shadow copy. The eight layer words go out in cycles 1 to 8 and are allowed two cycles to land, so
candidate fetch starts in cycle 11. The timing model then applies these rules:

* One candidate is read per cycle, in index order, into the lowest-numbered lane that is not walking and has a free
  result slot. Its first request is presented 3 cycles after the read.
* Lane ``k`` walks segments ``k mod 8``, ``k+1``, ... and presents one request per cycle. A lane that loses
  arbitration presents the same request in the next cycle.
* Each bank grants the first requesting lane at or after its round-robin pointer, and the pointer moves to the lane
  after the winner. All pointers start at lane 0.
* The cost of a grant in cycle ``g`` reaches the lane in cycle ``g + 11``. The result beat of a candidate can leave
  two cycles after its last cost arrives.
* A lane holds two result slots. A slot is taken when the candidate is read and freed when its beat is accepted, and
  a lane whose walk ended in cycle ``g`` can take a new candidate in cycle ``g + 1``.
* ``res_ready`` is high, and one beat leaves per cycle, oldest first. The best beat follows in the cycle after the
  64th result beat.

The batch cycle count includes both the shadow copy cycle and the cycle in which the best beat is accepted. By
default a lane holds one candidate at a time, so it is idle for the 3 fetch cycles between two candidates. With
``--prefetch`` a lane that has begun presenting its candidate can take the next one into a free slot, and walks it
from the cycle after its last request is granted. These rules are the model's reading of the specification and are
not measurements of the RTL.

Workloads
---------

``model/workload.py`` writes the candidate files in ``tests/cases``:

=====================  ============================================================================
File                   Content
=====================  ============================================================================
``workload.hex``       the sustained batch, 64 candidates of 64 cells each
``identical.hex``      64 copies of candidate 0 of the sustained batch
``workload_ego.hex``   the ego cell of both batches, ``{y[7:0], x[7:0]}``
=====================  ============================================================================

Each candidate line holds 64 hex digits, waypoint 7 first, with a waypoint as ``{y[15:0], x[15:0]}``. The first line
of each file is a comment that names the generator.

The sustained batch fans out from the ego cell (32, 32) in 16 headings, 22.5 degrees apart, and 4 turn rates of -45,
-35, 35 and 45 degrees per segment. Candidate ``4h + t`` has heading ``h`` and turn rate ``t``. Each segment follows
the heading at its midpoint and is scaled so that its major axis moves exactly 8 cells, which gives 8 cells a segment
and 64 a candidate. A straight candidate of 64 cells would need a displacement of 64 cells and leave the grid from any
ego cell, so every candidate turns by 280 to 360 degrees in all. The waypoints stay within columns and rows 2 to 62.
The generator checks each batch with the functional model and writes nothing if a candidate is off the grid or has
other than 64 cells. It has no random input, so it always writes the same files.

Figures
-------

The figures below were printed by::

    python3 model/tci_model.py --lanes 6 8 10 --workload tests/cases/workload.hex \
        --workload tests/cases/identical.hex --compare-hashes --all-identical

They are model estimates with the specification's hash ``g(l) = {1'b0, l[2:0]}`` (``--hash low``, the default), not
RTL measurements. The target
of 1,000 cycles at 8 lanes scales inversely with the lane count. The command exits with an error when a workload file
does not hold 64 candidates and 4,096 cells on the grid. The rows marked ``--prefetch`` come from the same command with
that option.

=========================================  =======  =======  ========
Batch cycles                               6 lanes  8 lanes  10 lanes
=========================================  =======  =======  ========
``workload.hex``                           941      762      668
``workload.hex`` with ``--prefetch``       898      733      672
``identical.hex``                          885      881      818
``identical.hex`` with ``--prefetch``      1,109    975      799
Target for the workload                    1,333    1,000    800
=========================================  =======  =======  ========

The lanes of the RTL prefetch. The bench measured 733 cycles for the sustained batch and 1,052 for ``identical.hex``
at 8 lanes on the RTL, against 733 and 975 here.

The paragraphs below were measured with the first hash, ``{l[2:0], 1'b0}`` (``--hash pair``). Every run issues
exactly 4,096 grants. The bank conflicts that the sustained batch meets at 8 lanes cost 214 cycles,
against 568 cycles when every lane is given a bank of its own. A batch of 64 copies of one candidate depends strongly
on the candidate. Over the 64 candidates of the sustained batch, at 8 lanes, it takes 741 to 1,152 cycles (mean 903,
worst for candidate 53), and with ``--prefetch`` 699 to 1,336 (mean 988). Without the fetch gaps the lanes
stay in step for longer, so copies of one candidate keep meeting on one bank. At 10 lanes, lanes 8 and 9 start on the same segments as lanes 0 and 1, so identical
candidates put two pairs of lanes on the same cells.

At 8 lanes the sustained batch gives each bank between 205 and 302 grants over the 754 cycles from the first to the
last grant, a busy fraction of 27% to 40%.

Bank hash
~~~~~~~~~

The hash is checked exhaustively for three properties: the eight neighbours of a patch on one layer are in other banks,
the same patch on any two layers is in different banks, and bank and word address together hold each cell of the grid
once. The alternatives below were run at 8 lanes with the same command, and again with ``--prefetch``. The columns
give the sustained batch, ``identical.hex``, and the mean and worst of the 64 identical batches.

========  =========================================  ============  ====================  ======================
Name      ``g``                                      Properties    Without prefetch      With prefetch
========  =========================================  ============  ====================  ======================
pair      ``{l[2:0], 1'b0}``                         all           782, 804, 903, 1,152  758, 1,043, 988, 1,336
low       ``{1'b0, l[2:0]}``                         all           762, 881, 847, 1,012  733, 975, 889, 1,130
odd       ``5l mod 16``                              all           760, 887, 856, 988    725, 954, 938, 1,231
cross     ``{l[2:0], 1'b0} ^ {px[3:2], py[3:2]}``    no adjacency  744, 986, 874, 1,178  753, 1,052, 956, 1,201
direct    ``{l[2:0], 1'b0} ^ {py[3:2], px[3:2]}``    no adjacency  764, 850, 897, 1,196  758, 1,085, 951, 1,240
none      ``4'b0``                                   no layers     750, 941, 875, 1,011  743, 1,146, 973, 1,278
========  =========================================  ============  ====================  ======================

On the sustained batch the hashes that hold every property lie within 3% of each other without prefetch and within
5% with it. Over the 64 identical batches ``{1'b0, l[2:0]}`` has the lowest mean in both modes and the lowest worst
case with prefetch, so the specification takes it. With ``{l[2:0], 1'b0}``, layers ``2j`` and ``2j+1`` differ only in bit 1 of the bank, which
is also the bank difference between two patches 8 cells apart in x. Neighbouring lanes walking copies of one
candidate are about 7 cells apart on neighbouring layers, so they meet on one bank more often than with the other
layer encodings.
