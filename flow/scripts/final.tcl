source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/name_check.tcl
check_names

set out $::env(FINAL_DIR)
set name [[ord::get_db_block] getName]
file mkdir $out

# Database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_power.v
write_sdc -no_timestamp $out/$name.sdc

# one set of extraction rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
foreach corner $corners {
  read_spef -corner $corner $out/$name.spef
}

# timing on extracted parasitics at SS and FF
require_constrained
set report $::env(STAGE_REPORT)
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "corner %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_clock_skew -digits 1 >> $report
report_vt final
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
