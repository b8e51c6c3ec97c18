Carnlough-TCI interface
=======================

This is what is seen at the ports and registers of ``tci_top`` and of the bank partition ``tci_part``. Behaviour behind
it is in the Carnlough-TCI specification.

Top-level ports
---------------

Every port is synchronous to the clock given. All streaming ports use valid/ready: a beat transfers at a rising edge of
``clk`` where both are high. A sender holds valid and data until the transfer. The block's ready and valid outputs are
driven from registers.

==================  =====  ======  =========  ====  ============================================================
Port                Dir    Width   Clock      Edge  Use
==================  =====  ======  =========  ====  ============================================================
clk                 in     1                  S     core clock, 1066.7 MHz (0.9375 ns)
axi_clk             in     1                  S     AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
rst_n               in     1       clk        S     core reset, active low, synchronous
axi_rst_n           in     1       axi_clk    S     AXI4-Lite reset, active low, synchronous
grid_valid          in     1       clk        N     grid beat valid
grid_ready          out    1       clk        N     grid beat accepted
grid_last           in     1       clk        N     last beat of a grid (beat 4095)
grid_data           in     128     clk        N     one patch, cell ``c`` in bits ``16c+15 : 16c``
cand_valid          in     1       clk        S     candidate beat valid
cand_ready          out    1       clk        S     candidate beat accepted
cand_last           in     1       clk        S     last beat of a batch (beat 127)
cand_data           in     128     clk        S     four waypoints, waypoint ``k`` of the beat in ``32k+31 : 32k``
res_valid           out    1       clk        S     result beat valid
res_ready           in     1       clk        S     result beat accepted
res_data            out    64      clk        S     result or best beat, fields below
s_axi_awvalid       in     1       axi_clk    S     AXI4-Lite write address
s_axi_awready       out    1       axi_clk    S
s_axi_awaddr        in     12      axi_clk    S
s_axi_wvalid        in     1       axi_clk    S     AXI4-Lite write data
s_axi_wready        out    1       axi_clk    S
s_axi_wdata         in     32      axi_clk    S
s_axi_wstrb         in     4       axi_clk    S
s_axi_bvalid        out    1       axi_clk    S     AXI4-Lite write response
s_axi_bready        in     1       axi_clk    S
s_axi_bresp         out    2       axi_clk    S     OKAY (0) or SLVERR (2)
s_axi_arvalid       in     1       axi_clk    S     AXI4-Lite read address
s_axi_arready       out    1       axi_clk    S
s_axi_araddr        in     12      axi_clk    S
s_axi_rvalid        out    1       axi_clk    S     AXI4-Lite read data
s_axi_rready        in     1       axi_clk    S
s_axi_rdata         out    32      axi_clk    S
s_axi_rresp         out    2       axi_clk    S     OKAY (0) or SLVERR (2)
scan_en             in     1       clk        S     scan shift enable, 0 in functional mode
scan_in             in     8       clk        S     scan chain inputs
scan_out            out    8       clk        S     scan chain outputs
==================  =====  ======  =========  ====  ============================================================

Streaming ports
~~~~~~~~~~~~~~~

Each streaming port is met by registers beside it. An input beat goes straight into a port register, passing only the
handshake gate, and is processed in the next cycle. A ready that is low never accepts a beat, so no beat is taken
after a ready falls.

==========  ==============================  ===========================================================================
Port        Register at the port            Ready or valid behaviour
==========  ==============================  ===========================================================================
grid        ``grid_ready``, held beat       low in the two cycles after a beat with ``grid_last`` is accepted, in the
                                            cycle of a batch start and until two cycles after the batch's best beat is
                                            accepted
candidates  ``cand_ready``, held beat       low for at least the cycle after a beat with ``cand_last`` is accepted, and
                                            while the buffer to be filled is full; a freed buffer raises it two cycles
                                            after the best beat is accepted
results     ``res_valid``, ``res_data``     all 64 data bits from the output register; ``res_ready`` acts only on the
                                            output register and its skid register
==========  ==============================  ===========================================================================

The AXI protection signals are not present. ``scan_out`` is
low in the RTL and is driven by the chains after scan insertion.

Result beat
~~~~~~~~~~~

=========  ===========  =============================================================================
Bits       Field        Meaning
=========  ===========  =============================================================================
31:0       cost         candidate cost, saturated; 0xFFFFFFFF for an off-grid candidate
37:32      index        candidate index in the batch
38         feasible     walked, and no cell blocking
39         blocked      at least one cell blocking
40         off_grid     a waypoint outside 0 to 63; not walked
41         best         1 for the best beat, 0 for a result beat
42         grid_seq     grid sequence bit that the batch used
43         weight_seq   weight-set sequence bit that the batch used
52:44      cells        number of cells walked (0 to 504; 0 when off-grid)
63:53      batch        batch count modulo 2048, the same on every beat of a batch
=========  ===========  =============================================================================

The best beat repeats the cost, index, feasible, blocked, off_grid and cells fields of the best candidate. When no
candidate is feasible it has feasible 0, cost 0xFFFFFFFF, index 0, blocked 0, off_grid 0 and cells 0.

Ordering at the ports
~~~~~~~~~~~~~~~~~~~~~

===============================================  ===================================================================
Case                                             Outcome
===============================================  ===================================================================
grid beats while a batch runs                    not accepted: ``grid_ready`` is low from the batch start until two
                                                 cycles after the batch's best beat is accepted
grid load waiting when a batch ends              the grid frame goes first
batch waiting when a grid frame ends             the batch goes first; ``grid_ready`` stays low until it ends
candidate beats while both buffers are full      not accepted: ``cand_ready`` is low
candidate beats while a batch runs               accepted into the other buffer
commit against a batch start                     a commit accepted at the ``clk`` edge that ends the batch start cycle:
                                                 order free, and the batch takes either the old or the new committed
                                                 set, whole, with that set's sequence bit on its beats; one accepted
                                                 at an earlier edge is taken, a later one takes effect at the next batch
commit while a batch runs                        takes effect at the next batch
staging writes after a commit                    do not change the committed set
``res_ready`` low                                beats wait; lanes stop at candidate boundaries; no beat is lost
misframed grid                                   grid invalid, ERROR bit 0 set, framing as in the specification
misframed batch                                  batch discarded, ERROR bit 1 set
AXI write and read in one cycle, same address    the read returns the value before the write
AXI read of a word written, response pending     returns the written value
ERROR write of 1 against a new framing error     an error of that bit whose beat is accepted at or before the write's
                                                 handshake edge is cleared; one accepted later stays set
AXI write to a read-only or undefined word       ignored, response SLVERR
AXI read of an undefined word                    returns 0, response SLVERR
AXI write and read at the same time              both proceed; each channel is served in the order of its requests
===============================================  ===================================================================

AXI4-Lite
~~~~~~~~~

The slave takes one write at a time. It accepts a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and
no write response is pending. It raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, then gives
``s_axi_bvalid`` until ``s_axi_bready``. A read raises ``s_axi_arready`` for one cycle and then ``s_axi_rvalid`` until
``s_axi_rready``. The readies are registered, so each transfer takes at least three ``axi_clk`` cycles. The address is
a byte address, and bits 1:0 are ignored. ``s_axi_wstrb`` selects the bytes written in read-write registers, and the
COMMIT and ERROR actions need byte 0 enabled.

From the first ``axi_clk`` edge that samples ``axi_rst_n`` low, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, and a
handshake at that edge takes no effect and gets no response. The readies stay low until three cycles after the reset
ends.

Every word that the register table lists is defined. ERROR, COMMIT, EGO and LAYER[0] to LAYER[7] are writable. ID,
STATUS, BATCH_COUNT, BATCH_CYCLES, BATCH_GRANTS and LATENCY[0] to LATENCY[15] are read-only. Every other word from
0x000 to 0xFFC is undefined: 0x014 to 0x01C, 0x04C to 0x07C and 0x0C0 to 0xFFC. A read of a defined word and a write
to a writable word complete with OKAY. A read of an undefined word completes with SLVERR and zero data. A write to an
undefined or read-only word completes with SLVERR and changes no register and no output.

==========================================  ========  ==========================================================
Access                                      Response  Effect
==========================================  ========  ==========================================================
read of a defined word                      OKAY      the register's value; COMMIT reads 0
write to a writable word                    OKAY      as the register table gives, under ``s_axi_wstrb``
read of an undefined word                   SLVERR    ``s_axi_rdata`` is 0
write to a read-only word                   SLVERR    none
write to an undefined word                  SLVERR    none
==========================================  ========  ==========================================================

The response depends only on the word and the direction, not on ``s_axi_wstrb`` or the data, so a write to a writable
word with no byte enabled completes with OKAY and changes nothing. ``s_axi_bresp`` is valid with ``s_axi_bvalid`` and
``s_axi_rresp`` with ``s_axi_rvalid``. Each reads OKAY while its valid is low, and both are OKAY after an AXI reset.

Registers
---------

============  ============  =====  ============  =====================================================================
Offset        Name          Type   Reset         Fields
============  ============  =====  ============  =====================================================================
0x000         ID            RO     0x54434901    block identifier
0x004         STATUS        RO     0             0 grid valid, 1 grid sequence bit, 2 committed weight-set sequence
                                                 bit, 3 batch running, 4 grid frame in progress, from the first beat to
                                                 the beat with ``grid_last``, a drop included (a frame of one beat
                                                 leaves it 0), 6:5 full candidate buffers (0 to 2), the running
                                                 batch's included
0x008         ERROR         RW1C   0             0 grid framing error, 1 candidate framing error
0x00C         COMMIT        WO                   0 write 1 to copy staging to the committed set; reads return 0
0x010         EGO           RW     0             5:0 ego x, 13:8 ego y (staging)
0x020 + 4l    LAYER[l]      RW     0xFF000101    7:0 W_occ, 15:8 W_clr, 23:16 D_safe, 31:24 OCC_max (staging), l = 0..7
0x040         BATCH_COUNT   RO     0             15:0 batches finished since the core reset
0x044         BATCH_CYCLES  RO     0             15:0 cycles of the last batch, from its shadow copy to its best beat,
                                                 saturates at 0xFFFF
0x048         BATCH_GRANTS  RO     0             15:0 grants of the running batch from its start, held after it ends
0x080 + 4b    LATENCY[b]    RO     0             4:0 measured grant-to-cost cycles of bank b, 8 measured; b = 0..15
============  ============  =====  ============  =====================================================================

Because accepted beats are held for a cycle at the port, STATUS bits 0, 1 and 4, the full buffers in STATUS bits 6:5
and the ERROR bits change at the end of the cycle after the beat that causes them is accepted. BATCH_COUNT,
BATCH_CYCLES, STATUS bit 3 and the buffer freed in STATUS bits 6:5 change at the end of the cycle after the best beat
is accepted. STATUS bit 3 is set, and BATCH_GRANTS cleared, at the end of the batch start cycle.

Unused bits read 0. EGO's unused bits are not stored. STATUS, ERROR, BATCH_COUNT, BATCH_CYCLES, BATCH_GRANTS and
LATENCY are core-domain values, read across the related clocks. ERROR, BATCH_COUNT, BATCH_CYCLES, BATCH_GRANTS and
LATENCY are cleared by a core reset, and the staging and committed registers by an AXI reset.

Partition ports
---------------

All partition ports are synchronous to ``clk`` and registered inside the partition. Every pin is on the spine edge.

============  =====  =====  ========================================================================
Port          Dir    Width  Use
============  =====  =====  ========================================================================
clk           in     1      core clock
rst_n         in     1      reset from the top's tree, active low, synchronous
req_valid     in     4      request for SRAM ``j`` (bank ``4p + j`` of partition ``p``)
req_addr      in     32     word address of request ``j`` in bits ``8j+7 : 8j``; layer in its bits 7:5
req_cell      in     12     cell in patch of request ``j`` in bits ``3j+2 : 3j``
rsp_valid     out    4      cost valid for SRAM ``j``, 8 cycles after its request
rsp_cost      out    96     cell cost of SRAM ``j`` in bits ``24j+23 : 24j``
rsp_block     out    4      blocking flag of SRAM ``j``
gw_valid      in     1      grid write to this partition
gw_bank       in     2      SRAM ``j`` that the write goes to
gw_addr       in     8      word address
gw_data       in     128    patch
cfg_valid     in     1      weight table write
cfg_addr      in     3      layer
cfg_data      in     32     layer word, as LAYER[l]
scan_en       in     1      scan shift enable
scan_in       in     8      scan chain inputs
scan_out      out    8      scan chain outputs
============  =====  =====  ========================================================================

The top never sends a grid write and a request to one SRAM in the same cycle, because grid loading and batch
evaluation never overlap. The top sends weight table writes only while no request is in flight. A word written at the
``cfg_`` ports in cycle ``t`` is used by every request sampled at the ``req_`` ports in cycle ``t`` or later, and
never by an earlier one. A grid write and a read of one SRAM in the same cycle would give the write priority and
return the old word with the cost.
