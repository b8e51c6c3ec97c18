source [file dirname [info script]]/top_open.tcl

set block [ord::get_db_block]

set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tci_part"} continue
  regexp {_(nw|sw|ne|se)$} [$inst getName] -> corner
  dict set partitions $corner $inst
}

# Moves a sink off its tie net onto another net, and removes the tie cell once it drives nothing.
proc move_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old eq "NULL"} return
  if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [lindex [$old getITerms] 0]
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
}

# Chain k enters at scan_in[k] and runs through chain k of each partition in the order of the specification. The
# top's own scan flops join the chains ahead of the partitions when the top is stitched.
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach corner {nw sw se ne} {
    set inst [dict get $partitions $corner]
    move_sink [$inst findITerm "scan_in\[$chain\]"] $net
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$corner"]
      [$inst findITerm "scan_out\[$chain\]"] connect $net
    }
  }
  move_sink [$block findBTerm "scan_out\[$chain\]"] $net
}

puts "chains through [dict size $partitions] partitions"

write_db $::env(STAGE_OUT)
