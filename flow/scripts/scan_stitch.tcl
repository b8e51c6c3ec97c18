source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set chains 8
set band 5.0

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {![llength $flops]} {
  error "no scan flops to stitch"
}

# Chains by location. The flops are cut into eight slabs of equal count from west to east, and each slab is walked
# in bands of 5 um from south to north, alternately eastwards and westwards.
set flops [lsort -real -index 1 $flops]
set size [expr {int(ceil([llength $flops] / double($chains)))}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set slab [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  set keyed {}
  foreach flop $slab {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lappend orders [lmap entry $keyed {lindex $entry 2}]
}

# output net of a flop, made if the flop drives nothing yet
proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }

  # scan_out leaves its tie cell for the last flop's output
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
  puts "chain $chain: [llength $order] flops"
}

require_constrained

write_db $::env(STAGE_OUT)
