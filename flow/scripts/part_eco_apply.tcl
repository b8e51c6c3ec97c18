source [file dirname [info script]]/$::env(OPEN_SCRIPT)

set db [ord::get_db]
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set routed [routed_nets $block]

# The global router records each swap and must be started for that. No net is rerouted.
global_route -start_incremental -allow_congestion

set file [open $::env(SWAPS_IN)]
set swaps [read $file]
close $file
foreach swap $swaps {
  lassign $swap name master
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $master]
  puts "$name: $old to $master"
}

# a swap keeps every wire
if {[routed_nets $block] != $routed} {
  error "routed nets went from $routed to [routed_nets $block]"
}
puts "[llength $swaps] cells swapped, $routed routed nets kept"

write_db $::env(STAGE_OUT)
