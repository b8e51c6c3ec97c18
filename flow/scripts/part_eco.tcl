source [file dirname [info script]]/$::env(OPEN_SCRIPT)

# Timing ECO on the routed and filled partition by threshold-voltage swaps only. A cell keeps its footprint and its
# pins when it changes flavour, so every wire, via and filler stays as it is, and the views change only where a
# swapped cell lies on a path through a port.

# parasitics of the routed wires, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}

proc worst {side} {
  set found {}
  foreach corner $::corners {
    lappend found [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return [tcl::mathfunc::min {*}$found]
}

proc flavours {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

puts [format "before: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
set before [flavours]

# The resizer records its swaps with the global router, which must be started for that; no net is rerouted.
global_route -start_incremental -allow_congestion

# setup: faster flavours on the failing paths
repair_setup_vt -sequence vt_swap -setup_margin 15

# Hold: the last clock buffer ahead of the worst capture register takes a faster flavour, which brings that clock
# edge earlier, as long as setup stays met and the worst hold slack improves. Each swap is undone otherwise.
proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string map [list $from $to] $master]
    }
  }
  return ""
}

set tried {}
for {set round 0} {$round < 20} {incr round} {
  set hold [worst min]
  # 5 ps above zero, since flat timing read hold inside a partition up to 6 ps worse than the partition alone
  if {$hold >= 5.0} break
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set register [get_cells -of_objects [get_property $path endpoint]]
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if {$clock_pin eq ""} break
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
  if {$driver eq ""} break
  set buffer [get_cells -of_objects $driver]
  set master [get_property $buffer ref_name]
  set swap [faster $master]
  if {$swap eq "" || ![string match BUF* $master] || [get_full_name $buffer] in $tried} {
    puts "hold at [get_full_name [get_property $path endpoint]]: no swap left on [get_full_name $buffer] ($master)"
    break
  }
  set setup [worst max]
  replace_cell $buffer $swap
  if {[worst max] < min(0.0, $setup) || [worst min] <= $hold} {
    replace_cell $buffer $master
    lappend tried [get_full_name $buffer]
    puts "hold: [get_full_name $buffer] to $swap undone"
  } else {
    puts [format "hold: %s %s to %s, worst hold %.1f ps" [get_full_name $buffer] $master $swap [worst min]]
  }
}

# The resizer undoes a rejected move by rebuilding cells, which drops the wires of their nets, so this session only
# lists the swaps that stand. Another one applies them to the routed database.
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name, which needs routing"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    puts "swap $name: [dict get $before $name] to [[$inst getMaster] getName]"
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
puts [format "after: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

set out [open $::env(SWAPS_OUT) w]
puts $out $swaps
close $out
