# The clock trunk's two nets are routed alone in their own stage and then held as they are. The detailed router
# rips up and moves any regular net, whatever its wire type or dont_touch, so while other nets are routed the trunk
# nets are made special, with their wires copied into special wires that the routers treat as fixed shapes. The
# regular wire is detached meanwhile and attached again afterwards, so that extraction and the views see it.
proc trunk_nets {block} {
  set nets {}
  foreach name {clk_root clk_trunk} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock trunk buffer $name not found"
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
  return $nets
}

# drawn width on a layer, under a path's non-default rule if it has one
proc wire_width {rule layer} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# A via's other metal layer, which the path continues on.
proc via_exit {via layer} {
  set bottom [$via getBottomLayer]
  if {[$bottom getName] eq [$layer getName]} {
    return [$via getTopLayer]
  }
  return $bottom
}

# Copies a net's regular wire into one special wire, shape for shape. Segments carry half their width past each end
# unless a point gives its own extension, as in DEF.
proc copy_to_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcodes [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  # The decoder returns a patch's offsets only through output arguments, which Tcl cannot pass, so they are read
  # from the wire's own words, where a rectangle (opcode 14) is followed by three operands.
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set rect_index 0
  set layer ""
  set rule NULL
  set previous {}
  set shapes 0
  while {1} {
    set opcode [$decoder next]
    set name [expr {[dict exists $opcodes $opcode] ? [dict get $opcodes $opcode] : "OTHER"}]
    switch -- $name {
      END_DECODE {
        break
      }
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set rule NULL
        set previous {}
      }
      RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
      }
      POINT - POINT_EXT {
        set half [expr {[wire_width $rule $layer] / 2}]
        if {$name eq "POINT"} {
          lassign [$decoder getPoint] x y
          set extension $half
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lassign $previous px py pext
          set grow [dict get $::trunk_keepout [$layer getName]]
          if {$px == $x} {
            set low_ext [expr {$py < $y ? $pext : $extension}]
            set high_ext [expr {$py < $y ? $extension : $pext}]
            odb::dbSBox_create $swire $layer [expr {$x - $half - $grow}] [expr {min($py, $y) - $low_ext - $grow}] \
              [expr {$x + $half + $grow}] [expr {max($py, $y) + $high_ext + $grow}] NONE
          } else {
            set low_ext [expr {$px < $x ? $pext : $extension}]
            set high_ext [expr {$px < $x ? $extension : $pext}]
            odb::dbSBox_create $swire $layer [expr {min($px, $x) - $low_ext - $grow}] [expr {$y - $half - $grow}] \
              [expr {max($px, $x) + $high_ext + $grow}] [expr {$y + $half + $grow}] NONE
          }
          incr shapes
        }
        set previous [list $x $y $extension]
      }
      VIA - TECH_VIA {
        set via [expr {$name eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [via_exit $via $layer]
        set previous [list $x $y [expr {[wire_width $rule $layer] / 2}]]
        incr shapes
      }
      RECT {
        lassign [lindex $rects $rect_index] x0 y0 x1 y1
        incr rect_index
        lassign $previous x y
        odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
        incr shapes
      }
    }
  }
  if {$rect_index != [llength $rects]} {
    error "[$net getName]: $rect_index patches decoded against [llength $rects] in the wire"
  }
  return $shapes
}

# Runs T12 and R3 each left one M3 corner closer than M3's corner spacing, at 144.171, 41.946 um, between the held
# trunk's via stack and the net beside it, which the router had not reported. The copies on M3 and M4,
# where no pin or strap lies near the trunk, are grown by M3's corner spacing (0.02 um) to keep such nets off. The
# trunk's own wire is unchanged.
set trunk_keepout [dict create M1 0 M2 0 M3 20 M4 20 M5 0 M6 0 M7 0]

set held_trunk {}

proc hold_trunk {block} {
  foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "clock trunk net [$net getName] has no wire, so the trunk stage has not run"
    }
    set shapes [copy_to_special $net]
    $wire detach
    $net setSpecial
    lappend ::held_trunk [list $net $wire]
    puts "clock trunk [$net getName] held as $shapes special shapes"
  }
}

proc release_trunk {} {
  foreach pair $::held_trunk {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set ::held_trunk {}
}

# The trunk's parasitics from its own stage, applied after every estimate, which has no route for it.
proc trunk_parasitics {} {
  source $::env(TRUNK_MODEL)
}
