# bank partition: the specification's limits, at the 1.067 GHz speed grade (LPDDR5X-8533 divided by eight)
kind = "block"
kit = "asap7"
cells = 42000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# full-rate macro power scaled from 1.0 GHz to 1.067 GHz
macro_mw = { fakeram_256x128 = 4.27 }

# outline fixed at RTL freeze: near-square, 56% utilization of the area beside the SRAMs
[[goal]]
figure = "die_area_um2"
max = 9186
