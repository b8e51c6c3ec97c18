# top level: the specification's limits, at the 1.067 GHz speed grade (LPDDR5X-8533 divided by eight);
# port budgets keep their share of the period (1.0 GHz figures times 0.9375, rounded up to the ps)
kind = "block"
kit = "asap7"
cells = 34000
related_clocks = [["clk", "axi_clk"]]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "grid_*"
modes = ["func"]
input_ns = [0.0, 0.483]
output_ns = [0.0, 0.483]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.394]
output_ns = [0.0, 0.394]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.882]
output_ns = [0.0, 0.882]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# full-rate macro power scaled from 1.0 GHz to 1.067 GHz
macro_mw = { fakeram7_64x256 = 2.14 }

# batch throughput, scaled to 8 lanes
[[goal]]
figure = "batch_cycles_at_8_lanes"
value = "bench_batch_cycles * bench_lanes / 8"
max = 1000

[[goal]]
figure = "bench_bank_latency_max"
max = 12

[[goal]]
figure = "bench_bank_latency_spread"
max = 0
