source [file dirname [info script]]/$::env(OPEN_SCRIPT)

# Trial report of a placed level at SS with ideal clocks: the worst endpoint groups with their slack, how many
# endpoints fall under 0, 30 and 60 ps, and the cells by threshold voltage. A group is an endpoint's register name
# without its bit index and the flow's suffix.
estimate_parasitics -placement
require_constrained

set report [open $::env(STAGE_REPORT) w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60]
set under {0 0 30 0 60 0}
set groups {}
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  foreach bound {0 30 60} {
    if {$slack < $bound} {
      dict incr under $bound
    }
  }
  set pin [get_full_name [get_property $end endpoint]]
  set group [regsub {(\$_[A-Z0-9_]+)?(/[A-Za-z0-9]+)?$} $pin ""]
  set group [regsub -all {\[\d+\]} $group {[*]}]
  set start [get_full_name [get_property $end startpoint]]
  set start [regsub -all {\[\d+\]} [regsub {(\$_[A-Z0-9_]+)?(/[A-Za-z0-9]+)?$} $start ""] {[*]}]
  if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
    set count [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 1] : 0}]
    dict set groups $group [list $slack [expr {$count + 1}] $start]
  } else {
    dict set groups $group [lreplace [dict get $groups $group] 1 1 [expr {[lindex [dict get $groups $group] 1] + 1}]]
  }
}
puts $report [format "endpoints under 0 ps: %d, under 30 ps: %d, under 60 ps: %d" \
  [dict get $under 0] [dict get $under 30] [dict get $under 60]]
puts $report [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report ""
puts $report "worst endpoint groups (slack ps, endpoints under 60 ps, group, worst path's start group)"
set sorted [lsort -real -index 1 [lmap {group value} $groups {list $group [lindex $value 0] [lindex $value 1] [lindex $value 2]}]]
foreach item [lrange $sorted 0 39] {
  lassign $item group slack count start
  puts $report [format "  %8.1f %5d  %s  <-  %s" $slack $count $group $start]
}

# cells by threshold voltage, taps counted and fill and decaps not
set vt {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILL|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr vt $flavour
    incr total
  }
}
puts $report ""
puts $report [format "cells %d: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" $total \
  [dict get $vt R] [expr {100.0 * [dict get $vt R] / $total}] [dict get $vt L] [expr {100.0 * [dict get $vt L] / $total}] \
  [dict get $vt SL] [expr {100.0 * [dict get $vt SL] / $total}]]
close $report

