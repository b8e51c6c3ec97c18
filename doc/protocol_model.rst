Protocol model
==============

The request protocol between the lanes, the scheduler and the banks is model-checked in Murphi at two lanes and two
banks, the smallest size at which requests collide. Two models are kept in ``model/murphi``. The message model
(``tci_messages.m``) follows every request, grant, retry, cost and result beat as a message and treats a message that
its receiver does not expect as an error. The lane pipeline model (``tci_lane_pipeline.m``) steps the lane registers,
the scheduler, the bank pipes and the result merge once per ``clk`` cycle, with the tables of the specification
(section Lanes and scheduler) and no stall or bypass beyond those it states.

``make model`` generates both verifiers with rumur, compiles them with ``-O2 -mcx16`` and runs them in
``build/model/murphi``. It runs outside CI. It fails when rumur is missing, when a property fails, or when a verifier
gives no verdict.

Message model
-------------

Each lane takes the next unstarted candidate of the batch into a free result slot, sends one cell request at a time
and waits for a grant or a retry. Lanes act in any order between two scheduler cycles but never hold back a request
or a fetch, as the hardware presents both at once. A scheduler cycle answers every request (one grant per bank from
the bank's round-robin pointer, a retry for each loser), advances the bank pipes and returns the oldest costs to the
granted lanes. A lane keeps the cells it was granted in a queue and checks each returning cost against the queue
head. The result port takes any full slot into its output register, and the consumer checks each beat it accepts.

Lane pipeline model
-------------------

Each lane has a walker that emits one cell per cycle into the head and next request registers, a delay line of
``{valid, last}`` tags, an accumulator, two result slots and a pointer to the slot that the next last tag closes. The
banks are delay lines of ``{valid, lane, cost}``. In one cycle the result port accepts a beat when ``res_ready`` is
high, the output register loads a full slot or the best beat, costs reach the lane input registers and are added,
the scheduler grants, a grant shifts the pair, and at most one lane fetches a candidate. Fields that the hardware
does not hold (candidate and cell numbers) travel with the tags and bank entries for the checks only. Every field
of an idle register is undefined, so it does not split states.

Sizes and runs
--------------

Both models use two lanes, two banks, two slots per lane, a batch of four candidates of 0 to 2 cells each, and a cost
of 1 for a candidate's first cell and 2 for its second, so that a lost, repeated or misplaced cost changes the sum. A
candidate's cells and their banks are chosen freely when it is fetched. The grant-to-cost latency is 3 instead of 11,
because only its equality across banks bears on the protocol. Batches follow one another, and a batch bit tells them
apart.

===================  ==========  ===========  ==========  ========
Model                States      Rules fired  State bits  Run time
===================  ==========  ===========  ==========  ========
tci_messages         1,029,664   1,726,360    268         23 s
tci_lane_pipeline    897,840     2,255,952    276         82 s
===================  ==========  ===========  ==========  ========

Run times are with 4 threads and include the proof of the liveness property. Both models end with no error found.

A batch of three candidates never fills a lane's slots, because the output register holds a third result. A batch
of four is the smallest at which a lane stops at a candidate boundary with both slots full, and the lane pipeline
model reaches that state.

Properties
----------

================================  =====================================================================================
Property                          Check
================================  =====================================================================================
ownership                         A cost reaches only the lane that was granted, and a lane holding no tag or no
                                  queued grant receives none. A lane receives at most one cost per cycle.
data                              Every candidate's sum, when its last cell closes it and again when its beat is
                                  accepted, equals the sum of its cells. Every cost comes from the bank of its cell.
order                             Costs return in grant order. The last tag closes the slot of its own candidate.
no loss or duplication            Every candidate of the batch gives exactly one result beat, and none is given
                                  for a candidate not yet started.
best beat                         It follows only after every result beat of its batch, carries its batch bit, and
                                  names the lowest sum with the lowest index on a tie. The batch ends with every
                                  lane, tag line and bank pipe empty.
progress                          From every state a new batch can be reached (rumur liveness), and no state is
                                  without a successor.
progress bound                    In the lane pipeline model, while ``res_ready`` stays high, a beat is accepted at
                                  least once in every 9 cycles. A limit of 8 fails, so 9 is the exact bound at L = 3.
================================  =====================================================================================

With the progress bound, a batch ends whenever ``res_ready`` is eventually held high, since a batch has a bounded
number of beats.

Decisions
---------

The specification leaves the following open. The models take these choices, and the RTL must follow them.

* A lane reserves a result slot when it fetches a candidate, before it knows the candidate's cells. An empty
  candidate takes a slot too, and its result is full at once.
* A slot is freed when its beat moves into the result port's output register, not when the beat is accepted.
* The last tag closes the oldest slot still being walked. A one-bit close pointer per lane names it. It is set at a
  fetch when no other slot is being walked, and moves to the other slot when that one is still being walked.
* The candidate buffer has one read port, so at most one lane fetches per cycle. Any waiting lane may win it.
* The walker emits one cell per cycle into the pair and fills the head directly when the pair is empty. The next
  candidate's first cell may follow the previous candidate's last cell in the pair with no bubble.
* The result merge may take any full slot. The running minimum is updated when a result beat is accepted, and the
  best beat loads in the cycle in which the last result beat is accepted.
* A fetch sees the slots as they were at the start of the cycle, so a slot freed in a cycle is reused from the next.

Left out
--------

The models leave out blocking cells, feasibility and off-grid candidates, cost saturation, the segment order and the
cell walk (a cell is only its bank), the read latency of the candidate buffer, the shadow copy and ``cfg_`` transfer
between batches (the next batch may start in the cycle after the best beat), grid loading, resets and the latency
monitors. They do not cover more than two lanes and two banks, latencies other than 3, more than four candidates or
more than two cells per candidate.

Counterexamples
---------------

Each counterexample below was found by changing the model to another reading of an open point and running it. The
chosen reading passes. Each one is a bench case.

================================  ====================================================================================
Reading tried                     Trace
================================  ====================================================================================
slot taken when the last cost     Lane pipeline model, 4 cycles, ``res_ready`` low. Lane 0 wins the fetch of
lands, not at the fetch           candidates 0 to 3, all empty. Candidate 0 moves to the output register and 1 and
                                  2 fill both slots, so the result of candidate 3 has nowhere to go. A non-empty
                                  candidate loses its result the same way when its last cost lands, because the tag
                                  line cannot stall.
last tag closes the lowest-       Lane pipeline model, 7 cycles, ``res_ready`` low. Lane 0 takes empty candidate 0
numbered walking slot             (slot 0, then the output register) and one-cell candidate 1 into slot 1. Lane 1
                                  takes empty candidate 2. Lane 0 takes one-cell candidate 3 into slot 0 while
                                  candidate 1's cost is in flight. The last tag of candidate 1 then closes slot 0,
                                  the slot of candidate 3.
bank 0 one cycle faster than      Message model, 19 steps. Lane 1 is granted the first cell of candidate 3 on bank 1
bank 1 (latency 2 and 3)          and its last cell on bank 0 in the next cycle. Both costs reach lane 1 in the same
                                  cycle, and one is lost. With a larger difference the costs return out of grant
                                  order.
================================  ====================================================================================

Bench cases
~~~~~~~~~~~

================================  ====================================================================================
Case                              Stimulus and check
================================  ====================================================================================
slots full at a batch start       ``res_ready`` held low from the batch start while the first candidates are empty,
                                  then released. Every result beat comes exactly once, then the best beat.
slots filled out of order         ``res_ready`` low while a lane takes an empty candidate followed by one-cell
                                  candidates, so its second slot is walked before its first. Every beat carries the
                                  cost and index of its own candidate.
far and near bank back to back    One lane granted on an outer corner bank and on the nearest bank in consecutive
                                  cycles, and every bank's measured latency equal. Costs and sums match the
                                  reference model.
================================  ====================================================================================
