sta::set_thread_count $::env(THREADS)
suppress_msg 1212

# The top's share of each partition crossing, on the flat netlists at SS in func mode. For an input pin it is the
# arrival at the first cell inside the partition less the mean clock arrival at the partition's registers. For an
# output pin it is what the top takes from the last cell inside the partition to its capturing register, setup and
# uncertainty included, counted the same way. The partition's budget must cover the largest share of each kind.
set mode func
set corner ss
source [file join [file dirname [info script]] flat_load.tcl]

set budget $::env(PART_BUDGET_PS)
set period [get_property [get_clocks clk] period]
set uncertainty 28.0
set out [open $::env(BUDGET_REPORT) w]
proc both {text} {
  puts $::out $text
  puts $text
}
both "Top's share of the partition crossings, flat, func mode, SS (ps)"
both [format "netlists %s %s, period %.1f ps, budget %s ps" $::env(TOP_NETLIST) $::env(PART_NETLIST) $period $budget]
both [format "  %-10s %-10s %-6s %6s %8s %8s  %s" instance group side paths mean share "worst endpoint"]

set worst_share 0.0
foreach partition $partitions {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[string first $partition/ [get_full_name $pin]] != 0} continue
    set time [get_property $pin arrival_max_rise]
    if {abs($time) < 1e20} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no clocked register in $partition"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  # scan crossings are left out: in func mode the enable is held, and in shift the period is 10 ns
  foreach {group side patterns} {requests input {req_*} writes input {gw_* cfg_*} reset input {rst_n}
      responses output {rsp_*}} {
    set pins [get_pins -filter "direction == $side" [lmap pattern $patterns {string cat $partition/ $pattern}]]
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no path through the $group pins of $partition"
    }
    set worst ""
    foreach end $ends {
      set inside ""
      foreach point [get_property $end points] {
        if {[string first $partition/ [get_full_name [get_property $point pin]]] == 0} {
          set inside [get_property $point arrival]
          if {$side eq "input"} break
        }
      }
      if {$inside eq ""} {
        error "a path through the $group pins of $partition has no point inside it"
      }
      if {$side eq "input"} {
        set share [expr {$inside - $mean}]
      } else {
        set share [expr {$period - $uncertainty + $mean - [get_property $end slack] - $inside}]
      }
      if {$worst eq "" || $share > $worst} {
        set worst $share
        set endpoint [get_full_name [get_property $end endpoint]]
      }
    }
    both [format "  %-10s %-10s %-6s %6d %8.1f %8.1f  %s" $partition $group $side [llength $ends] $mean $worst $endpoint]
    set worst_share [expr {max($worst_share, $worst)}]
  }
}
both [format "largest share %.1f ps, budget %s ps, %.1f ps to spare" $worst_share $budget [expr {$budget - $worst_share}]]
close $out
