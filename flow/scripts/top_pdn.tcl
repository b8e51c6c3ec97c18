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
