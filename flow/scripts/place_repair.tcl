source [file dirname [info script]]/open.tcl

# The placer's own buffering strings the 1,300 scan_en loads into a chain 13 buffers deep. It is removed, and a
# fanout limit for repair alone builds a tree instead.
remove_buffers
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set_max_fanout 24 [current_design]
repair_design
# A margin for what legalization takes back (15 ps at 0.9375 ns in the trial placement), and for the clock tree
repair_setup_vt -setup_margin 40 -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_vt 3_3_repair

write_db $::env(STAGE_OUT)
