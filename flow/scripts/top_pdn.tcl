source [file dirname [info script]]/top_open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine: the partition's rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Whole die: M7 over the partitions' M6 pins, M8 and M9 up to the bumps. M7 is at its widest (0.544 um); M8 and M9
# are at M8's maximum width of 2.0 um with a strap of each net every 12.5 um, where 1.6 um every 25 um gave 6.4% of
# early drop on VDD (3.1% with these straps and bumps alone, 0.68% with the partition's supply pins in pieces as well). M9's
# offset puts a VDD strap under each bump column of the 6 x 4 array of 50 um tiles centred on the die, the second
# strap of each 12.5 um pitch being VDD.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set bump_column [expr {($die_width - 6 * 50.0) / 2 + 25.0}]
set m9_offset [expr {fmod($bump_column - $core_x0 - 6.25 + 125.0, 12.5)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the deck's cut spacing on V6 (45 nm wanted) and V8, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins join the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells tci_part
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# candidate buffers: M5 straps cross their M4 supply pins
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid buffer -layers {M4 M5}

pdngen

# Hold the spine's M6 straps back from the partitions' facing edges, so that the router can reach the partitions'
# M6 signal pins beside every strap end. pdngen ends most straps at their last M5 connection, 1.9 to 3.0 um from a
# partition, but runs the VSS straps on to an M7 strap 0.158 um from the east (MY) partitions. Run T9d's detailed
# routing kept 25 markers there, all at those VSS strap ends. The removed pieces' vias to that M7 strap go with them.
proc hold_straps_back {block clearance_um} {
  set clearance [ord::microns_to_dbu $clearance_um]
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tci_part"} {
      lappend parts [$inst getBBox]
    }
  }
  if {[llength $parts] != 4} {
    error "expected four partitions, found [llength $parts]"
  }
  set trimmed 0
  set vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set cuts {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
        set x0 [$sbox xMin]; set x1 [$sbox xMax]; set y0 [$sbox yMin]; set y1 [$sbox yMax]
        set nx0 $x0; set nx1 $x1
        foreach bb $parts {
          if {$y1 <= [$bb yMin] || $y0 >= [$bb yMax]} continue
          if {$x1 > [$bb xMin] - $clearance && $x1 <= [$bb xMin]} {
            set nx1 [expr {[$bb xMin] - $clearance}]
          }
          if {$x0 < [$bb xMax] + $clearance && $x0 >= [$bb xMax]} {
            set nx0 [expr {[$bb xMax] + $clearance}]
          }
        }
        if {$nx0 == $x0 && $nx1 == $x1} continue
        if {$nx1 <= $nx0} {
          error "M6 strap of $net_name at [ord::dbu_to_microns $y0] um lies wholly within $clearance_um um of a partition"
        }
        if {$nx0 != $x0} { lappend cuts [list $x0 $nx0 $y0 $y1] }
        if {$nx1 != $x1} { lappend cuts [list $nx1 $x1 $y0 $y1] }
        set type [$sbox getWireShapeType]
        set layer [$sbox getTechLayer]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer $nx0 $y0 $nx1 $y1 $type
        incr trimmed
      }
      # vias whose M6 landing lay on a removed piece go with it
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        foreach cut $cuts {
          lassign $cut cx0 cx1 cy0 cy1
          if {[$sbox xMax] > $cx0 && [$sbox xMin] < $cx1 && [$sbox yMax] > $cy0 && [$sbox yMin] < $cy1} {
            odb::dbSBox_destroy $sbox
            incr vias
            break
          }
        }
      }
    }
  }
  puts "held back $trimmed M6 strap ends to $clearance_um um from the partitions, removing $vias vias"
}
hold_straps_back $block 1.8

# every supply pin on its net; the grid's continuity is checked once the cells are placed
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $::env(STAGE_OUT)
