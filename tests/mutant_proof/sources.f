icg_formal.sv
tci_clock_gate.sv
tci_pkg.sv
tci_batch_ctrl.sv
tci_batch_ctrl_mutant.sv
tci_cand_fetch.sv
tci_lane.sv
tci_scheduler.sv
tci_req_xbar.sv
tci_rsp_xbar.sv
tci_result.sv
tci_latency_monitor.sv
tci_grant_counter.sv
tci_engine.sv
batch_ctrl_miter.sv
