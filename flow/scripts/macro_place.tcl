source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 4} {
  error "expected four fakeram_256x128 instances, found [llength $srams]"
}

# Two facing pairs along the south edge. In each pair the left sram is mirrored so that its pins face right, and the
# right one faces left across a shared channel. The pairs stand back to back.
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set site 0.054
set row 0.27

# lowest row on which the sram pins meet the M4 tracks (0.048 um pitch)
set y0 [ord::dbu_to_microns [$core yMin]]
while {abs($y0 / 0.048 - round($y0 / 0.048)) > 1e-6} {
  set y0 [expr {$y0 + $row}]
}
set sram_width 16.72
set channel 12.0
set offsets [list 0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] \
  [expr {3 * $sram_width + 2 * $channel}]]
set orientations {MY R0 MY R0}

foreach name $srams offset $offsets orientation $orientations {
  set x [expr {$x0 + ceil($offset / $site - 1e-6) * $site}]
  place_macro -macro_name $name -location [list $x $y0] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

foreach name $srams {
  set box [[$block findInst $name] getBBox]
  puts [format "%-24s %-3s %8.3f %8.3f %8.3f %8.3f" $name [[$block findInst $name] getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

write_db $::env(STAGE_OUT)
