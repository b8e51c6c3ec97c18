# Clock regions of the top. The spine south of the candidate buffers is cut into bands of about 24 um, each fed by
# one tap on the trunk, and the band beside the buffers is one more region.
set region_pitch 24.0

proc spine_geometry {block} {
  set west {}
  set east {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "tci_part"} {
      if {[$inst getOrient] eq "R0"} {
        lappend west [ord::dbu_to_microns [$box xMax]]
      } else {
        lappend east [ord::dbu_to_microns [$box xMin]]
      }
    } elseif {$master eq "fakeram7_64x256"} {
      lappend buffers [ord::dbu_to_microns [$box yMin]]
    }
  }
  set core [$block getCoreArea]
  set x0 [tcl::mathfunc::max {*}$west]
  set x1 [tcl::mathfunc::min {*}$east]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set north [expr {[tcl::mathfunc::min {*}$buffers] - 1.08}]
  set count [expr {max(1, round(($north - $y0) / $::region_pitch))}]
  set height [expr {($north - $y0) / $count}]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    lappend bands [list [expr {$y0 + $band * $height}] [expr {$y0 + ($band + 1) * $height}]]
  }
  lappend bands [list $north $y1]
  return [dict create x0 $x0 x1 $x1 centre [expr {($x0 + $x1) / 2}] y0 $y0 y1 $y1 north $north bands $bands]
}

proc band_of {geometry y} {
  set index 0
  foreach band [dict get $geometry bands] {
    lassign $band low high
    if {$y < $high} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# clock sinks of the top by kind: registers and latches, clock gates, and macro clock pins
proc clock_sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {$name eq "tci_part"} {
    return partition
  } elseif {$name eq "fakeram7_64x256"} {
    return sram
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    return register
  }
  return other
}

# registers clocked through a clock gate, through any buffers on its output
proc gated_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $inst
    }
  }
  return $found
}

proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

# Every register, latch and clock pin of the top by group: the regions of clk, the clock gates' registers under
# the region of their gate, the candidate buffers, the partitions' pins and the axi_clk registers.
proc clock_groups {block geometry} {
  set groups [dict create]
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach register [gated_registers [[$inst findITerm GCLK] getNet]] {
        dict set gated $register 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "tci_part"} {
      dict lappend groups partitions [$inst getName]/clk
      continue
    }
    if {$name eq "fakeram7_64x256"} {
      dict lappend groups buffers [$inst getName]/clk
      continue
    }
    if {[string match ICG* $name] || [$inst findITerm CLK] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set clocks [get_full_name [get_property $pin clocks]]
    if {$clocks eq "axi_clk"} {
      dict lappend groups axi [$inst getName]/CLK
      continue
    }
    lassign [$inst getLocation] x y
    set region [band_of $geometry [ord::dbu_to_microns $y]]
    set kind [expr {[dict exists $gated $inst] ? "gated" : "free"}]
    dict lappend groups "region$region $kind" [$inst getName]/CLK
  }
  return $groups
}

proc arrival_summary {pins} {
  set values [lmap pin $pins {clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# arrival at SS of each group, as count, mean, earliest and latest
proc report_clock_regions {block geometry title} {
  puts "clock arrival by region, $title (ps at SS)"
  puts [format "  %-16s %6s %8s %8s %8s" group sinks mean min max]
  set groups [clock_groups $block $geometry]
  foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [arrival_summary [dict get $groups $group]] count mean low high
    puts [format "  %-16s %6d %8.1f %8.1f %8.1f" $group $count $mean $low $high]
  }
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# A placed clock buffer that drives a new net from the given one. The net takes a name of its own, since Verilog
# keeps instances and nets in one name space.
proc add_buffer {master name x y source} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Inserts a buffer, placed at the sink pin, that drives the pin from its net.
proc feed {master sink name} {
  set block [ord::get_db_block]
  lassign [$sink getAvgXY] found x y
  set net [$sink getNet]
  set driver [odb::dbInst_create $block $master ${name}_buffer]
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  $sink disconnect
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $out
  $sink connect $out
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
    [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}
