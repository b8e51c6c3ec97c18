read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# A check whose objects are missing reports FAIL with the reason instead of stopping the script.
proc check {name body} {
  global failures
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "cannot run: $outcome"]
  }
  lassign $outcome ok figure
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# partitions and candidate buffers, by master
set partitions [dict create]
set buffers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "tci_part"} {
    dict set partitions [$inst getName] $inst
  } elseif {[$master getName] eq "fakeram7_64x256"} {
    lappend buffers $inst
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

check partitions {
  set expected {u_part_nw R0 u_part_sw R0 u_part_ne MY u_part_se MY}
  set found {}
  foreach {name orientation} $expected {
    if {[dict exists $partitions $name]} {
      lappend found $name [[dict get $partitions $name] getOrient]
    }
  }
  list [expr {[dict size $partitions] == 4 && $found eq $expected}] "[dict size $partitions] of tci_part: $found"
}

# columns: nw over sw on the west, ne over se on the east, the spine between them
check columns {
  foreach corner {nw sw ne se} {
    set $corner [[dict get $partitions u_part_$corner] getBBox]
  }
  set spine_x0 [expr {max([$nw xMax], [$sw xMax])}]
  set spine_x1 [expr {min([$ne xMin], [$se xMin])}]
  set ok [expr {[$nw yMin] >= [$sw yMax] && [$ne yMin] >= [$se yMax] && $spine_x0 < $spine_x1}]
  list $ok [format "west column %.3f to %.3f um, east column %.3f to %.3f um" \
    [um [expr {min([$nw xMin], [$sw xMin])}]] [um $spine_x0] [um $spine_x1] [um [expr {max([$ne xMax], [$se xMax])}]]]
}

check channels {
  set west_channel [um [expr {[$nw yMin] - [$sw yMax]}]]
  set east_channel [um [expr {[$ne yMin] - [$se yMax]}]]
  list [expr {$west_channel <= 10.0 && $east_channel <= 10.0}] \
    [format "west %.3f um, east %.3f um, at most 10 um" $west_channel $east_channel]
}

# Rows are kept only in the spine, so a gap wider than the 1.08 um keep-out between a column and the nearest row
# would be a plain channel beside the spine.
check spine {
  set keep_out [ord::microns_to_dbu 1.08]
  set row_x0 [[$block getDieArea] xMax]
  set row_x1 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
  }
  set west_gap [expr {$row_x0 - $spine_x0}]
  set east_gap [expr {$spine_x1 - $row_x1}]
  list [expr {$west_gap >= 0 && $west_gap <= $keep_out && $east_gap >= 0 && $east_gap <= $keep_out}] \
    [format "%.3f um wide, rows %.3f um from the west column and %.3f um from the east" \
      [um [expr {$spine_x1 - $spine_x0}]] [um $west_gap] [um $east_gap]]
}

# Both buffers stand side by side a keep-out below the core's north edge, their pin edges facing each other, and
# above the northmost crossbar pin (req_ or rsp_) of every partition.
check buffers {
  set inside 1
  set boxes {}
  foreach inst $buffers {
    set box [$inst getBBox]
    if {[$box xMin] < $spine_x0 || [$box xMax] > $spine_x1} {
      set inside 0
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
  set boxes [lsort -integer -index 0 $boxes]
  lassign [lindex $boxes 0] west_x0 west_y0 west_x1 west_y1 west_orientation
  lassign [lindex $boxes 1] east_x0 east_y0 east_x1 east_y1 east_orientation
  set gap [um [expr {[[$block getCoreArea] yMax] - max($west_y1, $east_y1)}]]
  set crossbar 0
  foreach inst [dict values $partitions] {
    foreach iterm [$inst getITerms] {
      if {![string match {r[es][qp]_*} [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      set crossbar [expr {max($crossbar, $y)}]
    }
  }
  set clearance [um [expr {min($west_y0, $east_y0) - $crossbar}]]
  set facing [expr {$west_orientation eq "MY" && $east_orientation eq "R0"}]
  list [expr {[llength $buffers] == 2 && $inside && $west_y0 == $east_y0 && $gap <= 2.43 && $facing
      && $clearance >= 1.08}] \
    [format "%d of fakeram7_64x256 %s the spine, %.3f um below the core edge, %s and %s, %.3f um above the crossbar pins" \
      [llength $buffers] [expr {$inside ? "inside" : "outside"}] $gap $west_orientation $east_orientation $clearance]
}

# placement: every instance placed, no cell over a macro, and the placer's own legality check
check placement {
  set unplaced 0
  set overlaps 0
  set boxes [lmap inst $macros {$inst getBBox}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros macro_box $boxes {
      if {$inst ne $macro && [$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax]
          && [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
        incr overlaps
      }
    }
  }
  set legal [expr {![catch {check_placement}]}]
  list [expr {!$unplaced && !$overlaps && $legal}] \
    "$unplaced unplaced, $overlaps overlaps with macros, detailed placement check [expr {$legal ? "clean" : "failed"}]"
}

# pins: grid load on the north edge, everything else on the south edge
check pins {
  set die [$block getDieArea]
  set north 0
  set south 0
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set grid [string match grid_* [$bterm getName]]
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {![llength $boxes]} {
      lappend stray [$bterm getName]
    }
    foreach box $boxes {
      if {$grid && [$box yMax] == [$die yMax]} {
        incr north
      } elseif {!$grid && [$box yMin] == [$die yMin]} {
        incr south
      } else {
        lappend stray [$bterm getName]
      }
    }
  }
  set figure "$north on the north edge, $south on the south edge, [llength $stray] elsewhere"
  if {[llength $stray]} {
    append figure " ([join [lrange $stray 0 3] {, }])"
  }
  list [expr {![llength $stray] && $north && $south}] $figure
}

# Signal layers are read twice, from the database and from every set_routing_layers in the top's scripts, because
# a router that is given no layers takes the database's.
check layers {
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  set ok [expr {$low >= 2 && $high >= $low && $high <= 7}]
  set top [expr {$high > 0 ? [[$tech findRoutingLayer $high] getName] : "unset"}]
  set figure "database [[$tech findRoutingLayer $low] getName] to $top"
  set settings 0
  foreach script [glob [file dirname [info script]]/scripts/top_*.tcl] {
    set source [open $script]
    foreach line [split [read $source] \n] {
      foreach {match kind first last} [regexp -all -inline {\-(signal|clock)\s+M(\d+)-M(\d+)} $line] {
        incr settings
        if {$first < 2 || $last > 7} {
          set ok 0
        }
        append figure ", $kind M$first to M$last in [file tail $script]"
      }
    }
    close $source
  }
  list [expr {$ok && $settings}] "$figure, at most M7"
}

# Utilization counts standard cells with taps and repair buffers, not fill or decap, over the spine less the
# candidate buffers. The floorplan sizes the spine for 60% with allowances for scan, hold and repair growth.
check utilization {
  set cell_area 0.0
  set buffer_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "fakeram7_64x256"} {
      set buffer_area [expr {$buffer_area + $area}]
    } elseif {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set spine_area [expr {[um [expr {$spine_x1 - $spine_x0}]] * [um [[$block getCoreArea] dy]]}]
  set utilization [expr {100.0 * $cell_area / ($spine_area - $buffer_area)}]
  list [expr {$utilization <= 60.0}] [format "%.1f%% (%.0f um2 of cells, at most 60%%)" $utilization $cell_area]
}

# Scan: chain k runs from scan_in[k] through chain k of u_part_nw, u_part_sw, u_part_se and u_part_ne, then through
# top scan flops, and on chain 0 the lockup latch, to scan_out[k]. Buffers on the way are passed through.
proc scan_stages {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst QN]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst Q]
    } elseif {$master eq "tci_part" && [regexp {^scan_in\[(\d)\]$} $pin -> chain]} {
      lappend found [list partition $inst "scan_out\[$chain\]" $chain]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_stages [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc at_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [at_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

check chains {
  set scan_flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[regexp {^DFF} $master]} {
      incr plain
    }
  }
  set visited [dict create]
  set problems {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set order {}
    while {1} {
      set next [scan_stages $net]
      if {[llength $next] != 1} {
        if {[llength $next] > 1 || ![at_port $net "scan_out\[$chain\]"]} {
          lappend problems "chain $chain breaks after $flops flops"
        }
        break
      }
      lassign [lindex $next 0] kind inst output bit
      if {$kind ne "partition"} {
        if {[dict exists $visited [$inst getName]]} {
          lappend problems "chain $chain passes [$inst getName] twice"
          break
        }
        dict set visited [$inst getName] $kind
      }
      switch $kind {
        flop {
          incr flops
          if {[llength $order] != 4} {
            lappend problems "chain $chain has top flops ahead of a partition"
          }
        }
        latch {incr latches}
        partition {
          lappend order [string range [$inst getName] end-1 end]
          if {$bit != $chain} {
            lappend problems "chain $chain enters [$inst getName] on another bit"
          }
        }
      }
      set net [[$inst findITerm $output] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain ends open at [$inst getName]"
        break
      }
    }
    if {$order ne {nw sw se ne}} {
      lappend problems "chain $chain passes the partitions in the order {$order}"
    }
    if {$latches != ($chain == 0 ? 1 : 0)} {
      lappend problems "chain $chain has $latches lockup latches"
    }
    lappend lengths $flops
  }
  set top_flops [llength [lsearch -all [dict values $visited] flop]]
  if {$top_flops != $scan_flops} {
    lappend problems "[expr {$scan_flops - $top_flops}] top scan flops on no chain"
  }
  list [expr {!$plain && $scan_flops && ![llength $problems]}] \
    "$scan_flops top scan flops, $plain plain, top lengths $lengths[expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : ""}]"
}

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
