source [file dirname [info script]]/top_open.tcl
source $::env(PART_VIEWS)/tci_part_latency.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Clock nets keep to M5-M7, which the tree's wire estimate assumes. On M4 a branch must go round the candidate
# buffers, and at run T6 such a detour made one gated branch 150 ps later at global route than the tree expected.
set_routing_layers -signal M2-M7 -clock M5-M7

# The tree builder would put the partitions and candidate buffers on a macro tree of their own. Their clock pins
# are taken off the net here and fed from the trunk once the register tree stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {tci_part fakeram7_64x256}} continue
  [$inst findITerm clk] disconnect
  lappend macros $inst
}

# LVT buffers in small leaf clusters. The top's RVT tree reached 670 ps of insertion at SS (run T4), and BUFx4 leaves
# with the default clusters gave 76 ps of clock slew at TT in the partition (run P2), against 60.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the net that the root buffer of a clock port drives
proc trunk {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "no root buffer on $port"
}

# Inserts a buffer, placed at the sink pin, that drives the pin from the net.
proc feed {block master net sink name} {
  lassign [$sink getAvgXY] found x y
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

# Each candidate buffer gets a driver of its own on the trunk, ahead of the registers that feed it, which covers its
# 50 ps input hold.
set core_trunk [trunk $block clk]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set partitions {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "tci_part"} {
    lappend partitions $macro
  } else {
    feed $block $buffer_master $core_trunk [$macro findITerm clk] [$macro getName]_clock
  }
}

# The tree builder places some buffers over the candidate buffers, and legalization then pushes them to whichever side
# is nearer. At run T6b, eight leaf buffers of the candidate buffers' gated clocks landed on the east side with all
# their registers 35 to 40 um away on the west, and global route's detour round the macros gave 394 ps of clock slew
# at SS. Such a buffer is put beside the macro on its loads' side before legalization.
proc keep_off_macros {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend boxes [$inst getBBox]
    }
  }
  set step [[$block getTech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x < [$box xMin] - [[$inst getMaster] getWidth] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set sum 0.0
      set count 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set sum [expr {$sum + $load_x}]
        incr count
      }
      if {!$count} continue
      if {$sum / $count < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [[$inst getMaster] getWidth] - $step}]
      } else {
        set x [expr {[$box xMax] + $step}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "clock buffers moved off the candidate buffers to their loads' side: $moved"
}
keep_off_macros $block

global_connect
detailed_placement
estimate_parasitics -placement

# The tree builder balances the clock gates' branches against the free ones only coarsely: at run T5 the gated
# groups' registers arrived from 458 to 584 ps at SS (late arrival) against 533 ps for the free ones, and hold repair
# then put about 3,900 buffers into the spine. A branch that arrives early by more than 12 ps gets a delay buffer at
# its gate's clock pin, one a round. Its gate then sees its enable later too, which was the setup miss at run T5.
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

proc mean_arrival {registers} {
  set sum 0.0
  set count 0
  foreach register $registers {
    set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# the gates of a clock and the top's registers that no gate drives
proc clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc free_registers {block gates} {
  set gated [dict create]
  foreach gate $gates {
    foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
      dict set gated $register 1
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $gated $inst]} continue
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    foreach clock [get_full_name [get_property $pin clocks]] {
      dict lappend free $clock $inst
    }
  }
  return $free
}

proc gate_clock {gate} {
  return [lindex [get_full_name [get_property [get_pins [$gate getName]/CLK] clocks]] 0]
}

set gates [clock_gates $block]
set free [free_registers $block $gates]
set delayed 0
foreach round {0 1 2 3 4} {
  set targets [dict map {clock registers} $free {mean_arrival $registers}]
  set added 0
  foreach gate $gates {
    set target [dict get $targets [gate_clock $gate]]
    set mean [mean_arrival [gated_registers [[$gate findITerm GCLK] getNet]]]
    if {$mean eq "" || $mean >= $target - 12} continue
    set pin [$gate findITerm CLK]
    feed $block $delay_master [$pin getNet] $pin [$gate getName]_balance$round
    incr added
  }
  puts [format "round %d: free registers of clk at %.1f ps and of axi_clk at %.1f ps (late), %d gates delayed" \
    $round [dict get $targets clk] [dict get $targets axi_clk] $added]
  incr delayed $added
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock gates delayed: $delayed buffers"

# the gated groups that are left, early or late
set targets [dict map {clock registers} $free {mean_arrival $registers}]
foreach gate $gates {
  set target [dict get $targets [gate_clock $gate]]
  set registers [gated_registers [[$gate findITerm GCLK] getNet]]
  set mean [mean_arrival $registers]
  if {$mean ne "" && abs($mean - $target) > 12} {
    puts [format "gate %s: %d registers at %.1f ps, free registers at %.1f ps" [$gate getName] [llength $registers] \
      $mean $target]
  }
}

# A partition's registers see its pin's arrival plus its own tree, so its pin is wanted that much ahead of the top's
# registers. Each is fed from the clk port by a trunk driver beside the port and a leaf driver at its pin, so that the
# delay buffers at the root, which delay the top's registers, leave the partitions out.
set target [expr {[mean_clock_arrival clk] - $partition_latency}]
puts [format "top registers %.1f ps, partition tree %.1f ps, partition pins wanted at %.1f ps" \
  [mean_clock_arrival clk] $partition_latency $target]

set core_port [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach macro $partitions {
  set pin [$macro findITerm clk]
  feed $block $buffer_master $core_port $pin [$macro getName]_clock
  set leaf [[$block findInst [$macro getName]_clock_buffer] findITerm A]
  feed $block $trunk_master $core_port $leaf [$macro getName]_clock_trunk
  [$block findInst [$macro getName]_clock_trunk_buffer] setLocation [$port_box xMin] [$port_box yMax]
}
detailed_placement
estimate_parasitics -placement

# Where a partition's pin is still late, the top's registers follow it, by delay buffers ahead of the root buffer.
proc latest_partition {partitions} {
  set latest 0.0
  foreach partition $partitions {
    set latest [expr {max($latest, [get_property [get_pins [$partition getName]/clk] arrival_max_rise])}]
  }
  return $latest
}

# Inserts a delay buffer at a clock port that takes over every load but the partitions' own drivers.
proc delay_root {block port master name} {
  set port_net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_part_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "no load on $port to delay"
  }
  set box [[$block findBTerm $port] getBBox]
  set driver [odb::dbInst_create $block $master ${name}_buffer]
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $out
  $driver setLocation [$box xMin] [$box yMax]
  $driver setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}

set stage 0
while {[mean_clock_arrival clk] < [latest_partition $partitions] + $partition_latency - 8 && $stage < 24} {
  delay_root $block clk $trunk_master clk_delay$stage
  incr stage
}
if {$stage >= 24} {
  error "the top's registers did not reach the partitions' arrival after $stage delay buffers"
}
puts [format "top registers %.1f ps after %d delay buffers at the root" [mean_clock_arrival clk] $stage]

# then the early partitions follow the top's registers, by delay buffers at their pins
set target [expr {[mean_clock_arrival clk] - $partition_latency}]
foreach macro $partitions {
  set pin [$macro findITerm clk]
  set stage 0
  while {1} {
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
    if {$arrival >= $target - 8 || $stage >= 12} break
    feed $block $delay_master [$pin getNet] $pin [$macro getName]_clock_delay$stage
    incr stage
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s clock pin %.1f ps, wanted %.1f ps, after %d delay buffers" [$macro getName] $arrival $target $stage]
}

# axi_clk is brought level with clk at the crossing registers by delay buffers ahead of its root buffer
set stage 0
while {[mean_clock_arrival axi_clk] < [mean_clock_arrival clk] - 8 && $stage < 24} {
  delay_root $block axi_clk $delay_master axi_clk_delay$stage
  incr stage
}
puts [format "clk registers %.1f ps, axi_clk registers %.1f ps after %d delay buffers" \
  [mean_clock_arrival clk] [mean_clock_arrival axi_clk] $stage]

report_clock_skew
write_db $::env(STAGE_OUT)
