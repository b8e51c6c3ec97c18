# top ports by interface
set port_groups {
  grid {grid_*}
  candidates {cand_*}
  results {res_*}
  axi {s_axi_*}
  resets {rst_n axi_rst_n}
  scan {scan_en scan_in* scan_out*}
}

# Worst slack of the paths from each group's input ports and to its output ports, with the port of the worst path.
# A side without a constrained path is written with no figure, and the reader decides what that means. A caller may
# name a command that returns a correction to each path's slack, given the direction, the check and the path.
proc report_port_groups {path title checks {correction {}}} {
  set check_name {max setup min hold}
  set out [open $path w]
  puts $out $title
  puts $out [format "  %-10s %-9s %-6s %9s %10s  %s" group direction check endpoints worst port]
  foreach check $checks {
    foreach {group patterns} $::port_groups {
      foreach direction {in out} {
        set ports [get_ports -quiet -filter "direction == ${direction}put" $patterns]
        set ends {}
        if {[llength $ports]} {
          set side [expr {$direction eq "in" ? "-from" : "-to"}]
          set ends [find_timing_paths $side $ports -path_delay $check -group_path_count 1000000 \
            -endpoint_path_count 1]
        }
        set worst -
        set port -
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          if {[llength $correction]} {
            set slack [expr {$slack + [{*}$correction $direction $check $end]}]
          }
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
            set pin [get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
            set port [get_full_name $pin]
          }
        }
        if {$worst ne "-"} {
          set worst [format %.1f $worst]
        }
        puts $out [format "  %-10s %-9s %-6s %9d %10s  %s" $group $direction [dict get $check_name $check] \
          [llength $ends] $worst $port]
      }
    }
  }
  close $out
}
