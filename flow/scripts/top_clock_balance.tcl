# Balances the tree against the partitions' registers. The top's registers are wanted at the partitions' pin
# arrival plus the partition's own mean insertion, every region within 10 ps of that, each gate's registers within
# 12 ps of their region's free registers, and the candidate buffers 100 ps ahead. Delay buffers are added one a
# round ahead of an early tap, gate or root, since a buffer's delay depends on where legalization puts it.
set block [ord::get_db_block]
set delay_master_name BUFx4_ASAP7_75t_R
set sram_lead 100.0

proc clock_parasitics {} {
  if {[info exists ::env(BALANCE_ON_ROUTES)]} {
    estimate_parasitics -global_routing
    if {[info exists ::held_trunk] && [llength $::held_trunk]} {
      trunk_parasitics
    }
  } else {
    estimate_parasitics -placement
  }
}

# registers and macro clock pins below a clock net, through buffers and clock gates
proc clock_leaves {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      lappend found {*}[clock_leaves [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $name]} {
      lappend found {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_of {pins} {
  return [lindex [arrival_summary $pins] 1]
}

proc output_net {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}

# Delay buffers are queued while the arrivals are read and inserted together by the resizer, which keeps its own
# parasitics in step (buffers made directly in the database left repair_design with EST-0104 on global route). On
# global route the router follows the insertion incrementally. It must be started before the new nets are made, since
# a net made while it is stopped is unknown to it and legalization then crashes on that net.
set queued {}

proc delay_ahead {inst pin label} {
  lappend ::queued [list $inst $pin $label]
}

proc legalize {} {
  set routes [info exists ::env(BALANCE_ON_ROUTES)]
  if {$routes} {
    global_route -start_incremental
  }
  foreach edit $::queued {
    lassign $edit inst pin label
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set name [regsub -all {[^A-Za-z0-9_]+} ${inst}_$label _]
    set loads [get_pins $inst/$pin]
    # Once the trunk is routed and held, its loads keep their pins, so the delay goes after such a load instead.
    if {[[$iterm getNet] isSpecial]} {
      set loads {}
      foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
    }
    # A partition's clock pin is driven by a BUFx12f, so that the slew at the pin stays that of the trunk's tap.
    # Behind a BUFx4 it was 25 ps in release 1.1, and the flat run's worst hold, a shift path inside a partition
    # whose clocks part below that pin, lost 0.4 ps to it.
    set master [expr {$label eq "partition_delay" ? "BUFx12f_ASAP7_75t_R" : $::delay_master_name}]
    insert_buffer -buffer_cell $master -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name \
      -net_name ${name}_net
  }
  set ::queued {}
  detailed_placement
  if {$routes} {
    global_route -end_incremental -allow_congestion
  }
  clock_parasitics
}

set partition_drivers {}
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_part_(nw|sw|ne|se)_clock$} $name]} {
    lappend partition_drivers $name
  } elseif {[regexp {^clk_tap\d+$} $name]} {
    lappend taps $name
  }
}
if {[llength $partition_drivers] != 4 || ![llength $taps]} {
  error "clock structure not found: [llength $partition_drivers] partition drivers and [llength $taps] taps"
}
set partition_pins [lmap name $partition_drivers {regsub {_clock$} $name {/clk}}]

proc target {} {
  return [expr {[mean_of $::partition_pins] + $::partition_latency}]
}

# the tap above a clock gate, through any buffers between them
proc tap_above {gate} {
  set iterm [[[ord::get_db_block] findInst $gate] findITerm CLK]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[regexp {^(clk_tap\d+|axi_clk_tap)$} $name]} {
      return $name
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      error "clock gate $gate is driven by [$driver getName], which has no clock input"
    }
  }
}

# Each tap's children are its clock gates and its region buffer, each with the pin that a delay buffer goes ahead of.
lappend taps axi_clk_tap
set children [dict create]
foreach tap $taps {
  set region [string map {tap region} $tap]
  if {[$block findInst $region] ne "NULL"} {
    dict lappend children $tap [list $region A]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set tap [tap_above [$inst getName]]
  if {$tap eq ""} {
    error "clock gate [$inst getName] hangs on no tap"
  }
  dict lappend children $tap [list [$inst getName] CLK]
}

proc child_mean {child} {
  lassign $child name pin
  set inst [[ord::get_db_block] findInst $name]
  set net [[$inst findITerm [expr {$pin eq "CLK" ? "GCLK" : "Y"}]] getNet]
  set leaves [clock_leaves $net]
  if {![llength $leaves]} {
    return ""
  }
  return [mean_of $leaves]
}

proc core_mean {} {
  return [mean_of [concat {*}[lmap tap $::taps {clock_leaves [output_net $tap]}]]]
}

# When the top's registers are late on the whole, by more than 10 ps, the partitions' pins follow them, by at most
# three buffers. A single late branch is left as it is, since delaying the partitions for it would delay every
# other branch as well.
for {set round 0} {$round < 3} {incr round} {
  if {[core_mean] <= [target] + 10} break
  foreach driver $partition_drivers {
    delay_ahead $driver A partition_delay
  }
  legalize
}

# Early branches take delay buffers: at the tap when all its children are early, otherwise at each early child. The
# candidate buffers are wanted ahead of the target by their lead.
for {set round 0} {$round < 16} {incr round} {
  set goal [target]
  set added 0
  dict for {tap list} $children {
    set early {}
    set all 1
    foreach child $list {
      set mean [child_mean $child]
      if {$mean eq ""} continue
      if {$mean < $goal - 10} {
        lappend early $child
      } else {
        set all 0
      }
    }
    if {![llength $early]} continue
    if {$all} {
      delay_ahead $tap A delay
      incr added
      continue
    }
    foreach child $early {
      delay_ahead {*}$child delay
      incr added
    }
  }
  set srams [clock_leaves [output_net clk_tap_buffers]]
  if {[mean_of $srams] < $goal - $sram_lead - 10} {
    delay_ahead clk_tap_buffers A delay
    incr added
  }
  puts [format "balance round %d: target %.1f ps, %d delay buffers added" $round $goal $added]
  if {!$added} break
  legalize
}

set goal [target]
puts [format "partition pins %.1f ps, partition insertion %.1f ps, top registers wanted at %.1f ps" \
  [mean_of $partition_pins] $partition_latency $goal]
foreach tap $taps {
  lassign [arrival_summary [clock_leaves [output_net $tap]]] count mean low high
  puts [format "%-16s %5d sinks, mean %6.1f ps (%+.1f), %6.1f to %6.1f ps" $tap $count $mean [expr {$mean - $goal}] \
    $low $high]
}
set srams [mean_of [clock_leaves [output_net clk_tap_buffers]]]
puts [format "candidate buffers %.1f ps (%+.1f against %.1f wanted)" $srams [expr {$srams - $goal + $sram_lead}] \
  [expr {$goal - $sram_lead}]]
