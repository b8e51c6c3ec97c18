source [file dirname [info script]]/part_eco.tcl

# The partition's swaps try only the last clock buffer ahead of a hold miss. At the top the candidate buffer's
# capture registers hang from a gated branch a tap long, and at run R3 the last buffer ran out of flavours at -2.9 ps
# of hold at FF. The branch's other buffers are tried from the register up to the tap, the trunk excepted, each kept
# only while setup stays met and the worst hold improves. Swaps go on to 3 ps of hold, a margin for sign-off, which
# chooses its reference register on its own extraction and corners.
proc clock_buffers_above {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} break
    if {[string match BUF* $master]} {
      lappend found $cell
      set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
    } elseif {[string match ICG* $master]} {
      set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/CLK]]
    } else {
      break
    }
  }
  return $found
}

set tried {}
for {set round 0} {$round < 20} {incr round} {
  set hold [worst min]
  if {$hold >= 3.0} break
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_property $path endpoint]
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
  if {$clock_pin eq ""} break
  set kept 0
  foreach buffer [clock_buffers_above $clock_pin] {
    set master [get_property $buffer ref_name]
    set swap [faster $master]
    if {$swap eq "" || [get_full_name $buffer] in $tried} continue
    set setup [worst max]
    replace_cell $buffer $swap
    if {[worst max] < min(0.0, $setup) || [worst min] <= $hold} {
      replace_cell $buffer $master
      lappend tried [get_full_name $buffer]
      puts "hold: [get_full_name $buffer] to $swap undone"
      continue
    }
    puts [format "hold: %s %s to %s, worst hold %.1f ps" [get_full_name $buffer] $master $swap [worst min]]
    set kept 1
    break
  }
  if {!$kept} {
    puts "hold at [get_full_name $endpoint]: no swap left on its clock branch"
    break
  }
}

# The reroute can lengthen a net past what the ECO stage repaired: at run R3 a BUFx2 at the south edge drove
# cand_data[17] some 135 um north to its register at 350 ps of slew at SS, over the 320 ps limit. The driver of each
# pin over the limit takes a faster flavour, kept only while setup and hold stay met.
proc slew_violators {} {
  set report [file rootname $::env(SWAPS_OUT)]_slew.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

for {set round 0} {$round < 10} {incr round} {
  set violators [slew_violators]
  if {![llength $violators]} break
  set changed 0
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set swap [faster $master]
    if {$swap eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      puts "slew at $name: no swap left on [get_full_name $cell] ($master)"
      continue
    }
    set setup [worst max]
    set hold [worst min]
    set slew [get_property $pin slew_max]
    replace_cell $cell $swap
    if {[worst max] < min(0.0, $setup) || [worst min] < min(0.0, $hold) || [get_property $pin slew_max] >= $slew} {
      replace_cell $cell $master
      puts "slew at $name: [get_full_name $cell] to $swap undone"
      continue
    }
    puts [format "slew at %s: %s %s to %s, %.1f to %.1f ps" $name [get_full_name $cell] $master $swap $slew \
      [get_property $pin slew_max]]
    incr changed
  }
  if {!$changed} break
}
puts "slew: [llength [slew_violators]] pins over the limit"

set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name, which needs routing"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend swaps [list $name [[$inst getMaster] getName]]
    puts "swap $name: [dict get $before $name] to [[$inst getMaster] getName]"
  }
}
puts [format "after the branch: setup %.1f ps, hold %.1f ps, %d swaps" [worst max] [worst min] [llength $swaps]]

set out [open $::env(SWAPS_OUT) w]
puts $out $swaps
close $out
