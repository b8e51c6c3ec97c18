include = ["signoff/tci_top.limits.toml", "signoff/tci_top_bumps.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/tci_top/synth/tci_top.v"
odb = "build/tci_top/final/tci_top.odb"
gds = "build/tci_top/final/tci_top.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "tci_part"
lef = "build/tci_part/views/tci_part.lef"
gds = "build/tci_part/final/tci_part.gds"
lib = { slow = "build/tci_part/views/tci_part_ss.lib", typical = "build/tci_part/views/tci_part_tt.lib", fast = "build/tci_part/views/tci_part_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tci_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tci_top_shift.sdc"]

# the specification's budgets hold in shift too, where the tester drives the same ports
[[timing.port]]
name = "grid_*"
modes = ["shift"]
input_ns = [0.0, 0.483]
output_ns = [0.0, 0.483]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.394]
output_ns = [0.0, 0.394]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.882]

# resets and scan, which the specification leaves to the block
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.469]

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.882]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are inserted by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_clk_to_axi"]
reason = "lockup latch in scan chain 0 on clk, open while clk is low, between the last clk flop and the first axi_clk flop"

[[coverage.exclude]]
module = "tci_batch_ctrl"
text = ["default: begin"]
reason = "the state register holds only the three named states, so no input reaches the unused code"

[[coverage.exclude]]
module = "tci_latency_monitor"
text = ["count == 5'd31"]
reason = "the count saturates at 31 only for a latency over 31 cycles, and every bank's latency is fixed at 11"

# The block's cycle behaviour at the faster grade is release 1.2's. The bench holds a batch only to 1,000 cycles and a
# cost sum does not depend on grant order, so the workload and identical-candidate batches are held at their exact
# cycle counts, which a stale bank decode or a changed grant order would move.
[[goal]]
figure = "bench_batch_cycles"
min = 735
max = 735

[[goal]]
figure = "bench_identical_batch_cycles"
min = 1054
max = 1054

[power]
workload = "test=workload"
