source [file dirname [info script]]/top_open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# the spine lies between the partition columns
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tci_part"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend west [ord::dbu_to_microns [$box xMax]]
  } else {
    lappend east [ord::dbu_to_microns [$box xMin]]
  }
}
set spine_x0 [tcl::mathfunc::max {*}$west]
set spine_x1 [tcl::mathfunc::min {*}$east]

# keep-outs of the M5 supply straps
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
    }
  }
}

# ports by interface, each group in name and bit order
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob -- $name {
    grid_* {set group grid}
    s_axi_* - axi_* {set group axi}
    clk - rst_n - scan_* {set group core}
    cand_* {set group cand}
    res_* {set group res}
    default {error "port $name belongs to no interface"}
  }
  dict lappend groups $group $name
}
set north [lsort -dictionary [dict get $groups grid]]
set south {}
foreach group {axi core cand res} {
  lappend south {*}[lsort -dictionary [dict get $groups $group]]
}

# Pins alternate between M5 and M3 at even spacing across the spine. A pin whose M5 slot meets a strap goes on M3
# at the same place, so the order holds.
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set length 0.2
set inset 1.0

proc place_edge {pins y} {
  global tracks length inset straps spine_x0 spine_x1
  set low [expr {$spine_x0 + $inset}]
  set spacing [expr {($spine_x1 - $inset - $low) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set ideal [expr {$low + ($index + 0.5) * $spacing}]
    set layer [expr {$index % 2 ? "M3" : "M5"}]
    if {$layer eq "M5"} {
      lassign [dict get $tracks M5] offset pitch width
      set x [expr {$offset + round(($ideal - $offset) / $pitch) * $pitch}]
      foreach strap $straps {
        lassign $strap left right
        if {$x + $width / 2 + 0.1 > $left && $x - $width / 2 - 0.1 < $right} {
          set layer M3
        }
      }
    }
    lassign [dict get $tracks $layer] offset pitch width
    set x [expr {$offset + round(($ideal - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $length] \
      -force_to_die_boundary
    incr index
  }
}

place_edge $south [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]

# The candidate buffers block M1 to M4 below the north edge, so the grid pins go on M5 only. A pin that meets a
# strap moves east to the next free track, and the following pins keep their order behind it.
proc place_north {pins y} {
  global tracks length inset straps spine_x0 spine_x1
  lassign [dict get $tracks M5] offset pitch width
  set low [expr {$spine_x0 + $inset}]
  set high [expr {$spine_x1 - $inset}]
  set spacing [expr {($high - $low) / [llength $pins]}]
  set x 0.0
  set index 0
  foreach pin $pins {
    set ideal [expr {$low + ($index + 0.5) * $spacing}]
    set x [expr {max($x + $pitch, $offset + round(($ideal - $offset) / $pitch) * $pitch)}]
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap left right
      if {$x + $width / 2 + 0.1 > $left && $x - $width / 2 - 0.1 < $right} {
        set x [expr {$offset + ceil(($right + 0.1 + $width / 2 - $offset) / $pitch) * $pitch}]
      }
    }
    if {$x > $high} {
      error "north pins run past the spine at $pin"
    }
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}
place_north $north [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]
puts "pins: [llength $north] north, [llength $south] south, between x = $spine_x0 and $spine_x1 um"

write_db $::env(STAGE_OUT)
