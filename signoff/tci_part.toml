include = "signoff/tci_part.limits.toml"
design = "designs/tci_part.json"
patience = 3

[files]
synth = "build/tci_part/synth/tci_part.v"
odb = "build/tci_part/final/tci_part.odb"
gds = "build/tci_part/final/tci_part.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the rest of the top, simulated around the partition by the top-level bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the partition alone, with its cfg_, gw_ and req_ buses driven by random data while idle
[[extra_bench]]
top = "tci_part_tb"
files = ["tb/tci_part_tb.sv"]
plusargs = ["+seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/tci_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tci_part_shift.sdc"]

# partition budgets, the same in all four positions and both orientations: the top's largest share of a crossing at
# release 1.2 plus margin, derived in the specification's section on the speed grade
[[timing.port]]
name = "*"
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"
