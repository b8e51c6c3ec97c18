source [file dirname [info script]]/open.tcl

global_placement -timing_driven -routability_driven -density 0.62
estimate_parasitics -placement

# scan inputs float until the chains are stitched, so endpoints are checked after that
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUT)
