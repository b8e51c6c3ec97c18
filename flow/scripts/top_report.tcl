source [file dirname [info script]]/top_open.tcl

estimate_parasitics -placement

set report $::env(STAGE_REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_tns -digits 1

# cells by kind and flavour, placed area against the spine's free rows
set block [ord::get_db_block]
set counts [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour
  dict incr counts "flavour $flavour"
  if {[string match TAPCELL* $name]} {
    dict incr counts "kind tap"
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts "kind flop"
  } elseif {[string match ICG* $name]} {
    dict incr counts "kind clock gate"
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts "kind buffer"
  } else {
    dict incr counts "kind logic"
  }
  dict incr counts total
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach core_row [$block getRows] {
  set box [$core_row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set summary [open $report a]
foreach key [lsort [dict keys $counts]] {
  puts $summary [format "cells %-18s %7d" $key [dict get $counts $key]]
}
puts $summary [format "cell area %.0f um2 on %.0f um2 of rows: %.1f%%" $cell_area $row_area \
  [expr {100.0 * $cell_area / $row_area}]]
close $summary

# congestion at global route, top signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -allow_congestion -congestion_report_file $::env(IMAGES)/congestion.rpt
report_wire_length -global_route -summary >> $report

# pictures of the placed top, supply straps hidden
set resolution 0.3
set plain {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -resolution $resolution {*}$plain $::env(IMAGES)/placement.png

gui::set_heatmap Placement rebuild
save_image -resolution $resolution {*}$plain -display_option {{Heat Maps/Placement Density} true} \
  $::env(IMAGES)/density.png

gui::set_heatmap Routing rebuild
save_image -resolution $resolution {*}$plain -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGES)/congestion.png

save_image -resolution 0.3 $::env(IMAGES)/power.png
