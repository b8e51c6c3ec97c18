source [file dirname [info script]]/top_open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains 8
set band 5.0

# clock port of a register, found through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

set flops {core {} axi {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  switch [clock_port [$inst findITerm CLK]] {
    clk {dict lappend flops core $entry}
    axi_clk {dict lappend flops axi $entry}
    default {error "[$inst getName] is clocked from neither clk nor axi_clk"}
  }
}
set axi_count [llength [dict get $flops axi]]
set core_count [llength [dict get $flops core]]
if {!$axi_count || !$core_count} {
  error "scan flops: $core_count on clk and $axi_count on axi_clk"
}

# Walks a group of flops in bands of 5 um from south to north, alternately eastwards and westwards.
proc snake {group band} {
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Chains by height. The core flops are cut into slabs from south to north, so that each chain's end climbs towards
# u_part_nw. Chain 0 starts with the axi_clk flops, which sit with the AXI4-Lite slave at the south edge, and takes
# fewer core flops to keep the chains level.
set size [expr {int(ceil(($axi_count + $core_count) / double($chains)))}]
set core_flops [lsort -real -index 2 [dict get $flops core]]
set first [expr {$size - $axi_count}]
set orders [list [snake [lrange $core_flops 0 [expr {$first - 1}]] $band]]
for {set chain 1} {$chain < $chains} {incr chain} {
  set start [expr {$first + ($chain - 1) * $size}]
  lappend orders [snake [lrange $core_flops $start [expr {$start + $size - 1}]] $band]
}
set axi_order [snake [dict get $flops axi] $band]

# output net of a register, made if it drives nothing yet
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc walk {block net order} {
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop QN]
  }
  return $net
}

# the port that drives a net, through buffers
proc driving_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [driving_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Chain k enters at scan_in[k], passes the top's flops and then enters chain k of u_part_nw. The top's flops are
# cut in where the port's net, or the buffer that placement put on it, meets the partition.
set entry [$block findInst u_part_nw]
for {set chain 0} {$chain < $chains} {incr chain} {
  set partition_input [$entry findITerm "scan_in\[$chain\]"]
  set net [$partition_input getNet]
  if {[driving_port $net] ne "scan_in\[$chain\]"} {
    error "chain $chain does not yet enter u_part_nw from scan_in\[$chain\]"
  }
  $partition_input disconnect
  set count [llength [lindex $orders $chain]]

  # The axi_clk flops launch into core flops that the tree may clock later. A latch that is open while axi_clk is
  # low holds each bit for half a shift cycle, which covers that skew.
  if {$chain == 0} {
    set net [walk $block $net $axi_order]
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_axi]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm axi_clk] getNet]
    set last [lindex $axi_order end]
    lassign [$last getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set net [output_net $block $latch Q]
    incr count [expr {$axi_count + 1}]
  }

  set net [walk $block $net [lindex $orders $chain]]
  $partition_input connect $net
  puts "chain $chain: $count top cells ahead of the partitions"
}

global_connect
require_constrained

write_db $::env(STAGE_OUT)
