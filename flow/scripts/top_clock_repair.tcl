source [file dirname [info script]]/$::env(OPEN_SCRIPT)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
repair_setup_vt -setup_margin 25 -repair_tns 100

# Hold at SS and FF together. With 5% OCV on about 480 ps of insertion, every port and shift path needs some 30 to
# 70 ps, so hold repair may use the kit's delay cells, which give about twice a BUFx2's delay in 1.4 times its area.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 40
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_vt 4_2_repair

write_db $::env(STAGE_OUT)
