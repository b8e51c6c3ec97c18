source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/../tci_part/pin_order.tcl

set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
if {$ports ne [lsort $pin_order]} {
  error "pin order list and partition ports differ"
}

# keep-outs of the M6 supply straps along the edge
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      lappend straps [list [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}

# Pins alternate between M4 and M6 at even spacing over the core height. A pin whose M6 slot meets a strap goes on
# M4 at the same height, so the order holds.
set die [$block getDieArea]
set core [$block getCoreArea]
set edge [ord::dbu_to_microns [$die xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set spacing [expr {($top - $bottom) / [llength $pin_order]}]
set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set length 0.2

set index 0
foreach pin $pin_order {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set ideal [expr {$bottom + ($index + 0.5) * $spacing}]
  if {$layer eq "M6"} {
    lassign [dict get $tracks M6] offset pitch width
    set y [expr {$offset + round(($ideal - $offset) / $pitch) * $pitch}]
    foreach strap $straps {
      lassign $strap low high
      if {$y + $width / 2 + 0.1 > $low && $y - $width / 2 - 0.1 < $high} {
        set layer M4
      }
    }
  }
  lassign [dict get $tracks $layer] offset pitch width
  set y [expr {$offset + round(($ideal - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$edge - $length / 2}] $y] \
    -pin_size [list $length $width] -force_to_die_boundary
  incr index
}

write_db $::env(STAGE_OUT)
