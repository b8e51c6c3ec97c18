source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/top_clock_regions.tcl
source [file dirname [info script]]/top_trunk.tcl
source $::env(PART_VIEWS)/tci_part_latency.tcl

set block [ord::get_db_block]
hold_trunk $block

# The spine's hold cells crowd M2 more than the partition's logic does, so the top holds it back less (runs T4 and T5).
set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(ROUTING_TOP) $::env(UPPER_ADJUSTMENT)
pin_access

# Overflow left after 30 rounds is reported and handed to the detailed router rather than stopping the run.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(STAGE_REPORT).congestion -verbose

estimate_parasitics -global_routing
trunk_parasitics
report_worst_slack -max
report_worst_slack -min

# The clock nets' routes differ from the tree's wire estimate, so the taps are balanced again on global route's
# parasitics and the trunk's extracted ones before the last repair.
set geometry [spine_geometry $block]
report_clock_regions $block $geometry "global route"
set ::env(BALANCE_ON_ROUTES) 1

# The resizer legalizes each buffer that it inserts, which needs the detailed placer's grid of this session. The
# cells are legal already, so this moves nothing.
detailed_placement
source [file dirname [info script]]/top_clock_balance.tcl
report_clock_regions $block $geometry "global route, balanced again"

# Repair on global-route parasitics, then legalize and reroute what moved. Extraction read slews 16 to 17% above
# global route's at run T6 (581 against 676 ps, 336 against 393 ps), so slew and capacitance keep 20% of margin.
repair_design -slew_margin 20 -cap_margin 20
repair_setup_vt -setup_margin 15 -repair_tns 100
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 40
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Legalization and rerouting after the first round took setup from +3 to -66 ps at run T6b, so a second round
# repairs on the rerouted nets (-0.7 ps after it).
estimate_parasitics -global_routing
trunk_parasitics
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20
repair_setup_vt -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(STAGE_REPORT).antenna

estimate_parasitics -global_routing
trunk_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_vt 5_1_grt

release_trunk
write_db $::env(STAGE_OUT)
