source [file dirname [info script]]/top_open.tcl

global_placement -timing_driven -routability_driven -density $::env(TOP_DENSITY)
estimate_parasitics -placement

report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
