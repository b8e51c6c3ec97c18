source [file dirname [info script]]/$::env(OPEN_SCRIPT)

set block [ord::get_db_block]

# timing on extracted parasitics, as sign-off sees it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUT)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# masters and places before the repair, to find what it changed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement

# Every net of a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(STAGE_REPORT).drc -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
