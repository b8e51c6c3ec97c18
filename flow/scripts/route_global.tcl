source [file dirname [info script]]/$::env(OPEN_SCRIPT)

# M2 takes the pin escapes and the rails, so the partition holds it back by half. The top's spine, with its hold
# buffers, did not clear its overflow so (runs T4 and T5), and holds back less on every layer.
set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(ROUTING_TOP) $::env(UPPER_ADJUSTMENT)
pin_access

# Overflow left after 30 rounds is reported and handed to the detailed router rather than stopping the run.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(STAGE_REPORT).congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics, then legalize and reroute what moved
repair_design -slew_margin 10 -cap_margin 10
repair_setup_vt -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(STAGE_REPORT).antenna

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_vt 5_1_grt

write_db $::env(STAGE_OUT)
