source [file dirname [info script]]/top_open.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
