source [file dirname [info script]]/top_open.tcl

# The placer's own buffering strings high-fanout nets (scan_en, the AXI address) into chains. They are removed, and
# a fanout limit for repair alone builds trees instead. Slew keeps 5% back for legalization.
remove_buffers
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set_max_fanout 24 [current_design]
repair_design -slew_margin 5
# a margin for what legalization takes back (7 ps at 0.9375 ns in the trial placement), and for the clock tree
repair_setup_vt -setup_margin 40 -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_vt 3_3_repair

write_db $::env(STAGE_OUT)
