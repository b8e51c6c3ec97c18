# usage: tclsh top_model_compare.tcl TOLERANCES COMPARISON...
# TOLERANCES is a dict of corner, or of corner, group and check, to {below above}, the model's slack less the flat
# slack allowed on each side. The more particular entry wins.
# Each COMPARISON is a list: mode, corner, model report, flat report, groups.

lassign $argv tolerances
set comparisons [lrange $argv 1 end]

# A report that is missing or holds a line of another form fails the comparison, never a row alone.
proc read_report {path} {
  if {![file isfile $path]} {
    return -code error "missing report $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {![regexp {^Top ports, } [lindex $lines 0]]} {
    return -code error "$path: no title line"
  }
  set figures {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^  group +direction +check +endpoints +worst +port$} $line]} {
      continue
    }
    if {[regexp {^  reference +\S+ +-?\d+\.\d +-?\d+\.\d +\S+$} $line]} {
      continue
    }
    if {![regexp {^  (\S+) +(in|out) +(setup|hold) +(\d+) +(-|-?\d+\.\d) +(\S+)$} $line -> group direction check \
        endpoints worst port]} {
      return -code error "$path: unparsed line '$line'"
    }
    if {$endpoints > 0 && $worst eq "-" || $endpoints == 0 && $worst ne "-"} {
      return -code error "$path: endpoints and worst slack disagree in '$line'"
    }
    dict set figures $group $check $direction [list $endpoints $worst $port]
  }
  return $figures
}

# worst slack of a group over both directions, with its port, or nothing without a path
proc group_worst {figures group check} {
  if {![dict exists $figures $group $check]} {
    return {}
  }
  set best {}
  dict for {direction figure} [dict get $figures $group $check] {
    lassign $figure endpoints worst port
    if {$endpoints && ($best eq {} || $worst < [lindex $best 0])} {
      set best [list $worst $port]
    }
  }
  return $best
}

set rows 0
set failures 0
foreach comparison $comparisons {
  lassign $comparison mode corner model_report flat_report groups
  set checks [expr {$corner eq "ff" ? {hold} : {setup hold}}]
  set reports {}
  set problem ""
  foreach {side path} [list model $model_report flat $flat_report] {
    if {[catch {read_report $path} figures]} {
      set problem $figures
      break
    }
    dict set reports $side $figures
  }
  foreach check $checks {
    foreach group $groups {
      incr rows
      set line [format "%-2s %-5s %-10s %-5s" $corner $mode $group $check]
      set key [expr {[dict exists $tolerances "$corner $group $check"] ? "$corner $group $check" : $corner}]
      lassign [dict get $tolerances $key] below above
      if {$problem ne ""} {
        puts "$line   FAIL ($problem)"
        incr failures
        continue
      }
      set model [group_worst [dict get $reports model] $group $check]
      set flat [group_worst [dict get $reports flat] $group $check]
      if {$model eq {} || $flat eq {}} {
        set missing [expr {$model eq {} ? "model" : "flat"}]
        puts "$line   FAIL (no $check path in the $missing report)"
        incr failures
        continue
      }
      set difference [expr {[lindex $model 0] - [lindex $flat 0]}]
      set verdict [expr {$difference >= -$below && $difference <= $above ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      puts [format "%s   model %8.1f  flat %8.1f  difference %+7.1f  tolerance -%s/+%s   %s   (%s, %s)" $line \
        [lindex $model 0] [lindex $flat 0] $difference $below $above $verdict [lindex $model 1] [lindex $flat 1]]
    }
  }
}

if {!$rows} {
  puts "top_model_check: FAIL (nothing compared)"
  exit 1
}
if {$failures} {
  puts "top_model_check: FAIL ($failures of $rows rows)"
  exit 1
}
puts "top_model_check: PASS ($rows rows)"
