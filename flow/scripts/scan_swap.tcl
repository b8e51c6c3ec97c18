source [file dirname [info script]]/open.tcl

# ASAP7 has no scan twin of DFFHQN, so each flop is rebuilt as SDFH under its own name. SDFH has only QN, the same
# polarity as the flop it replaces.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

global_connect

write_db $::env(STAGE_OUT)
