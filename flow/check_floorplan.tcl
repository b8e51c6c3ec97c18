source [file dirname [info script]]/tci_part/pin_order.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# macros: four srams on the south row, mirrored left of each channel, on the site grid, inside the core
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set srams [lmap entry [lsort -real -index 0 $srams] {lindex $entry 1}]
set orientations [lmap inst $srams {$inst getOrient}]
result macros [expr {[llength $srams] == 4 && $orientations eq {MY R0 MY R0}}] $orientations

set bottom [um [$core yMin]]
set legal 1
foreach inst $srams {
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] - [um [$core xMin]]}]
  if {abs($x / 0.054 - round($x / 0.054)) > 1e-6 || [um [$box yMin]] - $bottom > 1.1
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
  }
}
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  if {[[$left getBBox] xMax] > [[$right getBBox] xMin]} {
    set legal 0
  }
}
result legal $legal "grid, core, overlap, fixed"

set channels {}
foreach pair {{0 1} {2 3}} {
  lassign $pair left right
  lappend channels [format %.2f [expr {[um [[[lindex $srams $right] getBBox] xMin]] - [um [[[lindex $srams $left] getBBox] xMax]]}]]
}
result channels [expr {[llength $channels] == 2 && [lindex $channels 0] >= 11.5 && [lindex $channels 1] >= 11.5}] $channels

# keep-outs: 1 um beside and 1.08 um above each sram hold no cell and no row
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [ord::microns_to_dbu 1.0] + 1}]
  set x2 [expr {[$box xMax] + [ord::microns_to_dbu 1.0] - 1}]
  set y1 [$box yMin]
  set y2 [expr {[$box yMax] + [ord::microns_to_dbu 1.08] - 1}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x1 && [$row_box xMin] < $x2 && [$row_box yMax] > $y1 && [$row_box yMin] < $y2} {
      incr intruders
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells or rows inside"

# utilization: standard cells with taps and buffers, not fill or decap, over the core less the sram footprints
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
result utilization [expr {$utilization <= 56.0}] [format "%.1f%% (%.0f um2 of cells, at most 56%%)" $utilization $cell_area]

# pins: all on the spine edge, in the fixed order, on M4 or M6
set edge [[$block getDieArea] xMax]
set placed {}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] != $edge || $layer ni {M4 M6}} {
        lappend stray [$bterm getName]
      }
      lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
    }
  }
}
set order [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
result pins [expr {![llength $stray] && $order eq $pin_order}] "[llength $placed] on the east edge, [llength $stray] elsewhere"

# routing layers M2 to M6, and no supply shape above M6
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 6} {
        incr above
      }
    }
  }
}
set layers "M[$block getMinRoutingLayer] to M[$block getMaxRoutingLayer]"
result layers [expr {[$block getMinRoutingLayer] >= 2 && [$block getMaxRoutingLayer] <= 6 && !$above}] $layers

# scan: no plain flop left, and eight chains from scan_in[k] to scan_out[k] that pass every scan flop once
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_stage [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}
set visited [dict create]
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      if {[llength $next] > 1 || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend broken $chain
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited [$flop getName]]} {
      lappend broken $chain
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
result chains [expr {!$plain && $scan_flops && ![llength $broken] && [dict size $visited] == $scan_flops}] \
  "$scan_flops scan flops, $plain plain, lengths $lengths, broken {$broken}"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
