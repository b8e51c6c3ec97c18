name,figure,value
tci_part,bench_bank_latency_max,11
tci_part,bench_bank_latency_spread,0
tci_part,bench_batch_cycles,735
tci_part,bench_identical_batch_cycles,1054
tci_part,bench_lanes,8
tci_part,cell_area_um2,1803.34
tci_part,core_area_um2,8775.94
tci_part,die_area_um2,9185.69
tci_part,excepted_endpoints,0
tci_part,exceptions,2
tci_part,hold_slack_ns,0.005074
tci_part,period_ns,0.9375
tci_part,power_mw,30.1315
tci_part,setup_slack_ns,0.017046
tci_part,synth_cells,11255
tci_part,timed_endpoints,7044
tci_part,wire_length_um,89742.6
tci_top,batch_cycles_at_8_lanes,735
tci_top,bench_bank_latency_max,11
tci_top,bench_bank_latency_spread,0
tci_top,bench_batch_cycles,735
tci_top,bench_identical_batch_cycles,1054
tci_top,bench_lanes,8
tci_top,cell_area_um2,6399.73
tci_top,core_area_um2,53221.7
tci_top,die_area_um2,54246.1
tci_top,excepted_endpoints,0
tci_top,exceptions,2
tci_top,hold_slack_ns,0.002443
tci_top,period_ns,0.9375
tci_top,power_mw,137.902
tci_top,setup_slack_ns,0.01511
tci_top,synth_cells,38252
tci_top,timed_endpoints,32334
tci_top,wire_length_um,335569
