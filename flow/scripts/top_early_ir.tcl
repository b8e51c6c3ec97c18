# Early static drop of the top's grid on the partition abstracts, before any standard cell is placed: each partition
# draws its own run's power and each candidate buffer the specification's 2 mW, fed at the bump points of the
# sign-off configuration. The partitions draw nearly nine tenths of the top's power, so this sizes the M8 and M9 straps
# long before the routed top exists. It is an estimate: the spine's cells and the SRAMs' real current are left out.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance from the platform's wire resistance per micron (kilohm) at each layer's minimum width, and cut
# resistance as the platform gives it. The platform has none for M8 and M9, which take M7's sheet resistance.
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc [read $file]
close $file
set sheet {}
foreach {all layer kilohms} [regexp -all -inline -- {-layer (M[0-9]) -resistance ([0-9.Ee+-]+)} $rc] {
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  dict set sheet $layer [expr {$kilohms * 1e3 * $width}]
}
foreach {all via kilohms} [regexp -all -inline -- {-via (V[0-9]) -resistance ([0-9.Ee+-]+)} $rc] {
  dict set sheet $via [expr {$kilohms * 1e3}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $sheet $layer] || [dict get $sheet $layer] <= 0} {
    error "no resistance for $layer"
  }
  [$tech findLayer $layer] setResistance [dict get $sheet $layer]
}
puts "sheet resistance (ohm): $sheet"

set net_name $::env(NET)
set net [$block findNet $net_name]
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS) }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Power of the macros only. The standard cells, unplaced or not, are taken out of this session's copy.
set watts [dict create tci_part [expr {$::env(PARTITION_MW) * 1e-3}] fakeram7_64x256 2e-3]
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $watts $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $master]
    set total [expr {$total + [dict get $watts $master]}]
  } else {
    odb::dbInst_destroy $inst
  }
}
puts [format "macro power %.1f mW" [expr {$total * 1e3}]]

# The feed points of the bump file become the net's only pins, as 1.6 um squares on M9.
set file [open $::env(BUMPS)]
set text [read $file]
close $file
set first [string first "sources.$net_name = \[" $text]
if {$first < 0} {
  error "no sources for $net_name in $::env(BUMPS)"
}
set body [string range $text $first [expr {[string first "\n\]" $text $first] - 1}]]
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
if {![llength $points]} {
  error "no M9 feed points for $net_name"
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_feed]
}
set pin [odb::dbBPin_create $port]
set half [expr {[ord::microns_to_dbu 1.6] / 2}]
foreach {all x y} $points {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
    [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "feed points: [expr {[llength $points] / 3}]"

analyze_power_grid -net $net_name -voltage_file $::env(REPORT).voltage.csv

# the worst instance, and the worst of each partition
set file [open $::env(REPORT).voltage.csv]
gets $file
set worst {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst terminal layer x y volts
  set drop [expr {abs($volts - ([$net getSigType] eq "GROUND" ? 0.0 : $::env(VOLTS)))}]
  if {![dict exists $worst $inst] || $drop > abs([dict get $worst $inst] - ([$net getSigType] eq "GROUND" ? 0.0 : $::env(VOLTS)))} {
    dict set worst $inst $volts
  }
}
close $file
# the drop is the distance from the supply's own level: VOLTS on a power net, 0 on a ground net
set level [expr {[$net getSigType] eq "GROUND" ? 0.0 : $::env(VOLTS)}]
set largest 0.0
foreach inst [dict keys $worst] {
  set drop [expr {abs($level - [dict get $worst $inst])}]
  set largest [expr {max($largest, $drop)}]
  if {[string match u_part_* $inst]} {
    puts [format "%s: %.1f mV" $inst [expr {$drop * 1e3}]]
  }
}
puts [format "early drop on %s: %.2f %% (%.1f mV)" $net_name [expr {$largest / $::env(VOLTS) * 100}] \
  [expr {$largest * 1e3}]]
