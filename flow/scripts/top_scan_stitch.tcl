source [file dirname [info script]]/top_open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains 8
set band 5.0

# loads of a net, found through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The RTL threads chain k from scan_in[k] through u_part_nw, u_part_sw, u_part_se and u_part_ne. The flow keeps that
# wiring as it is, so anything else in the netlist stops the stage.
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set source "scan_in\[$chain\]"
  foreach corner {nw sw se ne} {
    set partition [$block findInst u_part_$corner]
    set expected [$partition findITerm "scan_in\[$chain\]"]
    set found [expr {$net eq "NULL" ? {} : [loads $net]}]
    if {$found ne [list $expected]} {
      set names [lmap iterm $found {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      error "chain $chain: $source reaches {$names}, not u_part_$corner/scan_in\[$chain\]"
    }
    set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
    set source "u_part_$corner/scan_out\[$chain\]"
  }
  if {$net ne "NULL" && [llength [loads $net]]} {
    error "chain $chain: $source already has loads"
  }
}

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

# Walks a group of flops in bands of 5 um from north to south, alternately eastwards and westwards.
proc snake {group band} {
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Every chain leaves u_part_ne at the north end of the spine and ends at scan_out on the south edge, so the core flops
# are cut into one column a chain, west to east, and each column is walked southwards. Chain 0 also carries the
# axi_clk flops and takes that many fewer core flops.
set total [expr {$axi_count + $core_count}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
if {$axi_count >= [lindex $lengths 0]} {
  error "$axi_count axi_clk flops do not fit in chain 0 of [lindex $lengths 0]"
}
set core_flops [lsort -real -index 1 [dict get $flops core]]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {[lindex $lengths $chain] - ($chain == 0 ? $axi_count : 0)}]
  lappend orders [snake [lrange $core_flops $start [expr {$start + $count - 1}]] $band]
  incr start $count
}
set axi_order [snake [dict get $flops axi] $band]

# output net of a cell, made if it drives nothing yet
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

set partition [$block findInst u_part_ne]
for {set chain 0} {$chain < $chains} {incr chain} {
  set iterm [$partition findITerm "scan_out\[$chain\]"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "ne_scan_out_$chain"]
    $iterm connect $net
  }
  set net [walk $block $net [lindex $orders $chain]]

  # The last clk flop can change its bit before a later-clocked axi_clk flop has taken it. The latch is open while
  # clk is low and holds the bit through the high phase, which covers that skew.
  if {$chain == 0} {
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_clk_to_axi]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
    set first [lindex $axi_order 0]
    lassign [$first getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set net [walk $block [output_net $block $latch Q] $axi_order]
  }

  # scan_out comes off its tie cell, which goes once it drives nothing
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  puts "chain $chain: [lindex $lengths $chain] top flops after u_part_ne"
}

global_connect
require_constrained

write_db $::env(STAGE_OUT)
