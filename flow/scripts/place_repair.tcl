source [file dirname [info script]]/open.tcl

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
