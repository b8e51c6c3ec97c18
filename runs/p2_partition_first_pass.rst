P2: partition first full pass
=============================

The partition ran from synthesis to GDS for the first time (``make part-final``, 8 threads): clock tree, repair at SS
and FF together, global and detailed routing on M2 to M6, fillers, extraction and streaming. It was then signed off
in full (``signoff run signoff/tci_part.toml``), so that every class of violation is known before closure. The RTL was
that of commit 636c2df.

Flow figures
------------

The clock tree has a mean arrival of 352 ps at SS at the registers, and the SRAMs, fed from the trunk, are clocked
about 190 ps earlier. That lead covers their 50 ps input hold, so hold repair needed only 35 buffers after the tree and
78 after global routing. Global routing had no overflow (25.6% of resources used). Detailed routing began at 2,476
violations and ended at 0 after four iterations, in 1,216 s.

===========================  ===============================
Figure                       Run P2
===========================  ===============================
Cells, routed                15,042 (1,733 um2)
Utilization                  53.5% (target 56%)
SLVT share                   1.5%
Setup at SS, extracted       -13.2 ps, TNS -48.9 ps, 5 ends
Hold at SS / FF              +8.3 ps / +5.0 ps
Power (sign-off, SS)         28.2 mW
===========================  ===============================

Sign-off findings
-----------------

Sign-off passed the bench, design, mutants, constraints, exceptions and SDC checks, and found these::

    fail setup/func/SS: -0.013218 ns, u_bank2/select_layer[2]$_DFF_P_/QN to u_bank2/u_cost/lookup_shortfall[6]$_SDFF_PP0_/D
    fail rules/Corner_Spacing/M3: 649 in routing/violations.txt
    fail rule/V1.M2.EN.2: 8929 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 60.996 90.297 um
    fail drop/VDD: 1.31 % (at most 0.5), 8.25 mV at u_bank3/u_cost/delaybuf_1_clk (47.682, 87.75)
    fail slew/func/TT: 76.487 ps (at most 60), g_layer[1].word[11]$_DFF_P_/CLK; 16 of 1296 pins over
    fail slew/func/SS: 6 pins over; worst _719_/A 0.3366 ns (at most 0.32)

Causes and fixes
----------------

The setup miss is the weight lookup, which selects the layer's 32-bit word from the 256-bit table and then forms the
clearance shortfall in one cycle. The word is now registered in the cell-select stage, where the layer is already
known, so the lookup stage starts from a register. That adds 128 flip-flops and makes a weight write visible from the
requests of its own cycle on, which the interface document and the partition bench now state.

The routing and DRC markers (corner spacing, V1 enclosure, one missing wire) are the router's patches, which
``extract_parasitics`` drops from the database. The final stage wrote the database after extraction. It now writes the
database and DEF first.

The drop sits in the first rows above the SRAMs. Their M2 rails lie inside the 2 um halo of the SRAM power grid, so
no via reached them from the M5 straps, and each rail fed 16.7 um of cells from its ends. The halo now stops at the
SRAMs' south, west and east edges only. Elsewhere the drop stayed under 2.4 mV, 0.38%.

The clock slew is on the weight-table registers, whose gated branches had BUFx4 leaves driving clusters spread
across the band. The tree now uses BUFx8 and BUFx12 only, with clusters of at most 12 sinks within 25 um. The six
data pins over the Liberty slew limit are high-fanout nets that passed repair at global route by less than the
extraction difference, so repair now keeps a 10% slew and capacitance margin.

Not judged in this run: equivalence and the RTL comparison ran against RTL that changed during the run, and their
results were not used.
