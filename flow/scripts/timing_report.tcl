source [file dirname [info script]]/open.tcl

estimate_parasitics -placement
require_constrained

set report $::env(STAGE_REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
