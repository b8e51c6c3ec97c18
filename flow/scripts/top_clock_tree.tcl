source [file dirname [info script]]/top_open.tcl
source $::env(PART_VIEWS)/tci_part_latency.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The tree builder would put the partitions and candidate buffers on a macro tree of their own. Their clock pins
# are taken off the net here and fed from the trunk once the register tree stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {tci_part fakeram7_64x256}} continue
  [$inst findITerm clk] disconnect
  lappend macros $inst
}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -balance_levels \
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

# Each partition gets a driver of its own on the clk port net, and each candidate buffer one on the trunk, ahead
# of the registers that feed it, which covers its 50 ps input hold. A partition's registers see its pin's arrival
# plus its own tree. Whichever side is early is then brought level by delay buffers in series: ahead of the root
# buffer when the top's registers are early, or at the partition's pin when they are late.
set core_port [[$block findBTerm clk] getNet]
set core_trunk [trunk $block clk]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set partitions {}
foreach macro $macros {
  set source [expr {[[$macro getMaster] getName] eq "tci_part" ? $core_port : $core_trunk}]
  feed $block $buffer_master $source [$macro findITerm clk] [$macro getName]_clock
  if {$source eq $core_port} {
    lappend partitions $macro
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# latest partition pin, and the top registers' lag behind the partitions' registers
proc partition_lag {partitions latency} {
  set latest 0.0
  foreach partition $partitions {
    set latest [expr {max($latest, [get_property [get_pins [$partition getName]/clk] arrival_max_rise])}]
  }
  return [expr {[mean_clock_arrival clk] - $latest - $latency}]
}

set stage 0
while {[partition_lag $partitions $partition_latency] < -8 && $stage < 20} {
  set root_input ""
  foreach iterm [$core_port getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni [lmap partition $partitions {string cat [$partition getName] _clock_buffer}]} {
      set root_input $iterm
    }
  }
  feed $block $delay_master $core_port $root_input clk_delay$stage
  incr stage
  detailed_placement
  estimate_parasitics -placement
}
puts [format "top registers %.1f ps after %d delay buffers at the root, partition tree %.1f ps" \
  [mean_clock_arrival clk] $stage $partition_latency]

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

# axi_clk is brought level with clk at the crossing registers by delay buffers ahead of its root
set stage 0
while {[mean_clock_arrival axi_clk] < [mean_clock_arrival clk] - 8 && $stage < 12} {
  set root_input ""
  foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_input $iterm
    }
  }
  feed $block $delay_master [[$block findBTerm axi_clk] getNet] $root_input axi_clk_delay$stage
  incr stage
  detailed_placement
  estimate_parasitics -placement
}
puts [format "clk registers %.1f ps, axi_clk registers %.1f ps after %d delay buffers" \
  [mean_clock_arrival clk] [mean_clock_arrival axi_clk] $stage]

report_clock_skew
write_db $::env(STAGE_OUT)
