# worst slack at each corner, and the worst over them
proc report_slack {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

proc worst {side} {
  set found {}
  foreach corner $::corners {
    lappend found [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return [tcl::mathfunc::min {*}$found]
}

# Incremental routing of an ECO, between global_route -start_incremental and the edits' end. The nets given lose
# their wires and are routed again, globally and in detail, while every other wire and the held clock trunk stay.
proc route_touched {block nets report} {
  set nets [lsort -unique $nets]
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route: [llength $nets] nets touched, wires of $destroyed destroyed"
  global_route -end_incremental -congestion_report_file $report.congestion

  set drc_report $report.drc
  file delete $drc_report
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
    incr rounds
  }
  release_trunk
  set antennas [check_antennas -report_file $report.antenna]
  if {![file exists $drc_report]} {
    error "the router wrote no marker report"
  }
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "route: $markers routing markers, $antennas antenna violations after $rounds repair rounds"
  if {$markers > 0 || $antennas > 0} {
    write_db $report.odb
    error "detailed routing left $markers markers and $antennas antenna violations, see $report"
  }
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }

  filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

# Fillers give way only around the cells given, so that the rest of the layout keeps its cells, and every other cell
# is locked while those are legalized.
proc place_only {block insts margin} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts [format "placement: %d fillers removed in %.1f, %.1f to %.1f, %.1f um" $removed \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
