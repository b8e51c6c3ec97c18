read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set file [open $::env(PICTURE_DIR)/shapes.csv w]

# cells by group
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group sram
  } elseif {[regexp {^u_bank(\d)/} $name -> bank]} {
    set group bank$bank
  } elseif {[string match TAPCELL* [$master getName]]} {
    set group tap
  } else {
    set group shared
  }
  set box [$inst getBBox]
  puts $file [join [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
}

# signal pins and supply straps
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [join [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M5 M6}} {
        puts $file [join [list [string tolower [$net getName]]_$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] ,]
      }
    }
  }
}
close $file
