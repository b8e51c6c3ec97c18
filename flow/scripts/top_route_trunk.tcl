source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/top_clock_regions.tcl
source [file dirname [info script]]/top_trunk.tcl
source $::env(PART_VIEWS)/tci_part_latency.tcl

set block [ord::get_db_block]
set trunk [trunk_nets $block]

# Supply pins first, since later stages' global_connect skips dont_touch cells, and the balance's delay buffers on
# the trunk were added after the tree stage's connection.
global_connect

# The trunk's buffers and their loads stay where they are from here on, and no repair resizes or buffers them, since
# their wires are drawn to those pins.
foreach net $trunk {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# Every other net is set aside as special, so that both routers see only the trunk.
set aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk} continue
  $net setSpecial
  lappend aside $net
}
puts "trunk routed alone: [llength $aside] nets set aside"

# The trunk runs on M6 and M7 only, away from M5's rectangle rule and the lower layers' signal tracks. The layers'
# width table allows 0.032 um and then 0.16 um, so the wide rule takes 0.16 um (twice the default width, 0.064 um,
# is not a legal width there). A wire wider than 0.032 um needs 0.072 um of spacing by the kit's table, which is more
# than twice the default spacing.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -verbose

set drc_report $::env(STAGE_REPORT).drc
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1

foreach net $aside {
  $net clearSpecial
}

# The database keeps the layers of the last set_routing_layers, and the local trees are routed on M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7

if {![file exists $drc_report]} {
  error "the router wrote no marker report"
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file

foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    error "trunk net [$net getName] was not routed"
  }
}
puts "trunk: $markers routing markers"
if {$markers > 0} {
  write_db $::env(STAGE_REPORT).odb
  error "the trunk's detailed route left $markers markers, see $drc_report"
}

# written ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT)

# The trunk's own parasitics, extracted while it is the only routed net, as a pi model at each driver and an Elmore
# delay to each load. Later stages apply the model after every estimate, since reading a SPEF for two nets drops the
# estimates of all the others.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(TRUNK_MODEL)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
set model {}
foreach net $trunk {
  set driver [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
  foreach min_max {min max} {
    lassign [sta::find_pi_elmore $driver rise $min_max] c2 rpi c1
    lappend model [format "sta::set_pi_model -%s %s %.4f %.4f %.4f" $min_max [get_full_name $driver] \
      [expr {$c2 * 1e15}] [expr {$rpi / 1e3}] [expr {$c1 * 1e15}]]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lappend model [format "sta::set_elmore -%s %s %s %.3f" $min_max [get_full_name $driver] [get_full_name $load] \
        [expr {[sta::find_elmore $driver $load rise $min_max] * 1e12}]]
    }
  }
}
set file [open $::env(TRUNK_MODEL) w]
puts $file [join $model \n]
close $file

estimate_parasitics -placement
trunk_parasitics
set geometry [spine_geometry $block]
report_clock_regions $block $geometry "trunk routed"

# arrival and slew at the trunk's loads
foreach net $trunk {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "trunk load %s: arrival %.1f, slew %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max]]
  }
}
