source [file dirname [info script]]/$::env(OPEN_SCRIPT)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup first, then hold at SS and FF together. The hold margin covers the few picoseconds that flat timing finds
# worse than the partition alone.
repair_design -slew_margin 10 -cap_margin 10
repair_setup_vt -setup_margin 25 -repair_tns 100
# Hold keeps a setup margin: without one, the 1,350 hold buffers and their legalization took setup from +25 to
# +4.6 ps at 0.9375 ns.
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_vt 4_2_repair

write_db $::env(STAGE_OUT)
