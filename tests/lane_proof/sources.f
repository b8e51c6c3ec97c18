icg_formal.sv
tci_clock_gate.sv
tci_pkg.sv
tci_lane_release.sv
tci_lane.sv
lane_miter.sv
