sta::set_thread_count $::env(THREADS)
suppress_msg 1212
set started [clock seconds]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session ${mode}_$corner
set report [file join $::env(FLAT_DIR) $session.rpt]
set paths [file join $::env(FLAT_DIR) ${session}_paths.rpt]
set ports_report [file join $::env(FLAT_DIR) ${session}_ports.rpt]
file delete $ports_report
set checks [expr {$corner eq "ff" ? {min} : {max min}}]
set check_name {max setup min hold}

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $report w]
fconfigure $out -buffering line
puts $out "Flat timing, $mode mode, [string toupper $corner] corner"
puts $out "netlists $::env(TOP_NETLIST) $::env(PART_NETLIST)"
puts $out "parasitics $::env(TOP_SPEF), $::env(PART_SPEF) for [join $partitions {, }]"
puts $out "constraints $::env(FLAT_SDC)"
puts $out ""

# at most 20 names of a list
proc list_some {out label names} {
  foreach name [lrange $names 0 19] {
    puts $out "  $label: $name"
  }
  if {[llength $names] > 20} {
    puts $out "  and [expr {[llength $names] - 20}] more"
  }
}

# A driver without a load has nothing to annotate, so an unused input port or a dangling output is listed but passes.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set found {}
set section ""
set unannotated {}
set loadless {}
set partial {}
set missing_loads 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line]} {
    incr missing_loads
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set port [get_ports -quiet $name]
      if {![llength $port]} {
        error "report_parasitic_annotation names $name, which is neither a pin nor a port"
      }
      set driver [sta::get_port_pin $port]
    }
    set loads 0
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [$pin is_load] || [$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated $name
    } else {
      lappend loadless $name
    }
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {[dict size $found] != 2 || [dict get $found unannotated] != [llength $unannotated] + [llength $loadless]
    || [dict get $found "partially unannotated"] != [llength $partial]} {
  error "report_parasitic_annotation: counts and listed drivers differ"
}
puts $out "Parasitic annotation"
puts $out [format "  %-28s %d" "unannotated drivers" [llength $unannotated]]
puts $out [format "  %-28s %d" "partially annotated drivers" [llength $partial]]
puts $out [format "  %-28s %d" "loads they leave out" $missing_loads]
puts $out [format "  %-28s %d" "drivers without a load" [llength $loadless]]
list_some $out "not annotated" $unannotated
list_some $out "partially annotated" $partial
list_some $out "no load" $loadless
puts $out ""

# whole design
set figures {}
puts $out "Slack (ps)"
puts $out [format "  %-6s %12s %14s %10s" check worst total violators]
foreach check $checks {
  set worst [worst_slack -$check]
  if {abs($worst) > 1e20} {
    error "no constrained $check path"
  }
  set total [total_negative_slack -$check]
  set violators [sta::endpoint_violation_count $check]
  dict set figures $check [list $worst $total $violators]
  puts $out [format "  %-6s %12.1f %14.1f %10d" [dict get $check_name $check] $worst $total $violators]
}
puts $out ""

close [open $paths w]
foreach check $checks {
  report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -fields {hier_pins slew cap fanout} \
    -digits 1 >> $paths
}

# Partition boundary, into the port registers and out of them. The worst path of each side is written in the
# format that report_checks set above.
proc boundary {pins check} {
  set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $check path through [get_full_name [lindex $pins 0]] and the other pins of its side"
  }
  set worst ""
  set total 0.0
  set violators 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  sta::report_path_ends [list $worst_end]
  return [list [llength $ends] $worst $total $violators]
}

puts $out "Partition boundary (ps)"
puts $out [format "  %-10s %-9s %-6s %9s %10s %12s %10s" instance direction check endpoints worst total violators]
foreach check $checks {
  foreach partition $partitions {
    foreach direction {into "out of"} pin_direction {input output} {
      sta::redirect_file_append_begin $paths
      sta::report_line "Worst [dict get $check_name $check] path $direction $partition"
      set failed [catch {boundary [get_pins -filter "direction == $pin_direction" $partition/*] $check} result options]
      sta::redirect_file_end
      if {$failed} {
        return -options $options $result
      }
      lassign $result count worst total violators
      puts $out [format "  %-10s %-9s %-6s %9d %10.1f %12.1f %10d" $partition $direction [dict get $check_name $check] \
        $count $worst $total $violators]
    }
  }
}
puts $out ""

# top ports by interface, and the registers that their budgets count from
source [file join [file dirname [info script]] port_groups.tcl]
report_port_groups $ports_report "Top ports, flat, $mode mode, [string toupper $corner] corner (ps)" $checks
set ports_out [open $ports_report a]
foreach clock {clk axi_clk} {
  foreach key [lsort [array names ::clock_arrival::chosen $clock,*]] {
    set pin $::clock_arrival::chosen($key)
    puts $ports_out [format "  reference %-8s %9.1f %9.1f  %s" $clock [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
close $ports_out

# clock arrival, late and rising, at the registers on each side of the request and response ports
proc clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      dict set found [get_full_name $pin] $pin
      continue
    }
    foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock] $clock
    }
  }
  return [dict values $found]
}

proc arrivals {pins} {
  if {![llength $pins]} {
    error "no register found"
  }
  set times {}
  set unclocked 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {abs($time) < 1e20} {
      lappend times $time
    } else {
      incr unclocked
    }
  }
  if {![llength $times]} {
    return [list 0 $unclocked - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [lmap value [list [llength $times] $unclocked [tcl::mathfunc::min {*}$times] $mean \
    [tcl::mathfunc::max {*}$times]] {expr {[string is integer $value] ? $value : [format %.1f $value]}}]
}

proc level_of {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return tci_top
}

puts $out "Clock arrival at the crossing registers, late, rising (ps)"
puts $out [format "  %-10s %-8s %-8s %9s %9s %9s %9s %9s %9s" instance path side registers unclocked min mean max skew]
foreach partition $partitions {
  set requests [get_pins $partition/req_*]
  set responses [get_pins $partition/rsp_*]
  set groups [list \
    request launch [clock_pins [get_fanin -to $requests -startpoints_only -flat]] \
    request capture [clock_pins [get_fanout -from $requests -endpoints_only -flat]] \
    response launch [clock_pins [get_fanin -to $responses -startpoints_only -flat]] \
    response capture [clock_pins [get_fanout -from $responses -endpoints_only -flat]]]
  foreach {path side pins} $groups {
    lassign [arrivals $pins] count unclocked earliest mean latest
    set skew -
    if {$side eq "launch"} {
      set launch $mean
    } elseif {$mean ne "-" && $launch ne "-"} {
      set skew [format %.1f [expr {$mean - $launch}]]
    }
    puts $out [format "  %-10s %-8s %-8s %9d %9d %9s %9s %9s %9s" $partition $path $side $count $unclocked $earliest \
      $mean $latest $skew]
  }
}
puts $out "  Requests are launched in tci_top and captured in the partition, responses the other way. Skew is the capture"
puts $out "  mean less the launch mean."
puts $out ""

# clock latency by level
set levels {}
foreach pin [all_registers -clock_pins] {
  set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  set clocks [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
  if {$clocks eq "" || abs([lindex $times 1]) > 1e20} {
    set clocks none
  }
  dict lappend levels [list [level_of [get_full_name $pin]] $clocks] $times
}
puts $out "Clock latency by level, early minimum and late maximum, rising (ps)"
puts $out [format "  %-10s %-8s %9s %9s %9s" level clock registers min max]
foreach key [lsort [dict keys $levels]] {
  lassign $key level clocks
  set times [dict get $levels $key]
  if {$clocks eq "none"} {
    puts $out [format "  %-10s %-8s %9d %9s %9s" $level $clocks [llength $times] - -]
    continue
  }
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
  puts $out [format "  %-10s %-8s %9d %9.1f %9.1f" $level $clocks [llength $times] $earliest $latest]
}
puts $out ""

# Each chain is walked back from scan_out to scan_in, one scan flip-flop or lockup latch at a time, through every
# partition. Every shift input must have a timed hold check, which needs a clock at both ends of the path.
proc gated {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_driver]} {
        set driver $other
      }
    }
    $connected finish
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return 1
    }
    set cell_inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $cell_inputs] != 1} {
      return 0
    }
    set pin $cell_inputs
  }
  error "clock path of [get_full_name $clock_pin] is longer than 64 cells"
}

set untimed {}
if {$mode eq "shift"} {
  puts $out "Scan chains, hold at the shift inputs"
  set header [format "  %-5s %8s %8s" chain elements tci_top]
  foreach partition $partitions {
    append header [format " %9s" $partition]
  }
  append header [format " %6s %6s %12s %10s %9s" timed gated "gated timed" violators "worst ps"]
  puts $out $header
  set scan_outputs [lsort -dictionary [lmap port [get_ports -quiet scan_out*] {get_full_name $port}]]
  if {![llength $scan_outputs]} {
    error "tci_top has no scan_out port"
  }
  foreach port $scan_outputs {
    if {![regexp {^scan_out\[(\d+)\]$} $port -> chain]} {
      error "scan output $port has no index"
    }
    set members [dict create tci_top 0]
    foreach partition $partitions {
      dict set members $partition 0
    }
    set elements 0
    set timed 0
    set gated_count 0
    set gated_timed 0
    set violators 0
    set worst ""
    set pin [get_ports $port]
    while {1} {
      set starts [get_fanin -to $pin -startpoints_only -flat]
      if {[llength $starts] != 1} {
        error "chain $chain: [llength $starts] startpoints reach [get_full_name $pin]"
      }
      if {[get_property $starts is_port]} {
        break
      }
      set cell [get_cells -of_objects $starts]
      set shift_input [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
      if {![llength $shift_input]} {
        set shift_input [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
      if {[llength $shift_input] != 1} {
        error "chain $chain: [get_full_name $cell] has no shift input"
      }
      incr elements
      dict incr members [level_of [get_full_name $cell]]
      set slack [get_property $shift_input slack_min]
      set behind_gate [gated $starts]
      incr gated_count $behind_gate
      if {abs($slack) < 1e20} {
        incr timed
        incr gated_timed $behind_gate
        if {$slack < 0} {
          incr violators
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      } else {
        lappend untimed [get_full_name $shift_input]
      }
      set pin $shift_input
    }
    if {[get_full_name $starts] ne "scan_in\[$chain\]"} {
      error "chain $chain starts at [get_full_name $starts]"
    }
    set line [format "  %-5s %8d" $chain $elements]
    dict for {level count} $members {
      append line [format " %[expr {$level eq "tci_top" ? 8 : 9}]d" $count]
      if {!$count && $level ne "tci_top"} {
        error "chain $chain does not pass through $level"
      }
    }
    append line [format " %6d %6d %12d %10d %9s" $timed $gated_count $gated_timed $violators \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
    puts $out $line
  }
  list_some $out untimed $untimed
  puts $out ""
}

# verdict
set reasons {}
set columns {}
foreach check {max min} {
  if {[dict exists $figures $check]} {
    lassign [dict get $figures $check] worst total violators
    lappend columns [format "%s wns %9.1f tns %12.1f violators %6d" [dict get $check_name $check] $worst $total \
      $violators]
    if {$worst < 0} {
      lappend reasons [dict get $check_name $check]
    }
  } else {
    lappend columns [format "%-5s %-49s" [dict get $check_name $check] "not checked"]
  }
}
if {[llength $unannotated] || [llength $partial]} {
  lappend reasons "[llength $unannotated] unannotated and [llength $partial] partially annotated nets"
}
if {[llength $untimed]} {
  lappend reasons "[llength $untimed] untimed shift inputs"
}
set result [expr {[llength $reasons] ? "FAIL ([join $reasons {, }])" : "PASS"}]
set line [format "%-9s %s   %s   %4d s   %s" $session {*}$columns [expr {[clock seconds] - $started}] $result]
puts $out $line
close $out

set summary [open [file join $::env(FLAT_DIR) $session.line] w]
puts $summary $line
close $summary
puts $line
exit [expr {[llength $reasons] ? 1 : 0}]
