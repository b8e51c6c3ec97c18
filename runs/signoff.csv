name,figure,value
tci_part,bench_bank_latency_max,11
tci_part,bench_bank_latency_spread,0
tci_part,bench_batch_cycles,735
tci_part,bench_identical_batch_cycles,1054
tci_part,bench_lanes,8
tci_part,cell_area_um2,1762.08
tci_part,core_area_um2,8775.94
tci_part,die_area_um2,9185.69
tci_part,excepted_endpoints,0
tci_part,exceptions,2
tci_part,hold_slack_ns,0.000969
tci_part,period_ns,1
tci_part,power_mw,28.2889
tci_part,setup_slack_ns,0.016263
tci_part,synth_cells,11255
tci_part,timed_endpoints,7044
tci_part,wire_length_um,88444.1
tci_top,batch_cycles_at_8_lanes,735
tci_top,bench_bank_latency_max,11
tci_top,bench_bank_latency_spread,0
tci_top,bench_batch_cycles,735
tci_top,bench_identical_batch_cycles,1054
tci_top,bench_lanes,8
tci_top,cell_area_um2,6267.71
tci_top,core_area_um2,53221.7
tci_top,die_area_um2,54246.1
tci_top,excepted_endpoints,0
tci_top,exceptions,2
tci_top,hold_slack_ns,0.0029
tci_top,period_ns,1
tci_top,power_mw,129.437
tci_top,setup_slack_ns,0.010074
tci_top,synth_cells,35957
tci_top,timed_endpoints,32334
tci_top,wire_length_um,331713
