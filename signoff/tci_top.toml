include = "signoff/tci_top.limits.toml"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and the lockup latch are inserted by the flow after synthesis"

[power]
workload = "test=workload"
