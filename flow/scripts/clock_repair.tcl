source [file dirname [info script]]/$::env(OPEN_SCRIPT)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold at SS and FF together. The hold margin covers the few picoseconds that flat timing finds
# worse than the partition alone.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db $::env(STAGE_OUT)
