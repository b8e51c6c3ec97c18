source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/top_trunk.tcl

# The clock trunk keeps the wires of its own stage. Its guides from that stage go, since the router reads the guides
# of special nets too and stops on them (DRT-0218).
foreach net [trunk_nets [ord::get_db_block]] {
  $net clearGuides
}
hold_trunk [ord::get_db_block]

# The tree builder's rule (double spacing) stays off the other clock nets in detailed routing: at run T9b the router's
# seventh iteration left 83 markers as its sixth had, 53 of them on the trunk nets, then on their double-width rule,
# and 3 on a delay buffer's net with the tree builder's rule. Those nets are routed at the default width and spacing
# inside global route's guides.
set relaxed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend relaxed [$net getName]
  }
}
puts "non-default rule taken off for detailed routing: [llength $relaxed] nets"

set drc_report $::env(STAGE_REPORT).drc
# The markers of every iteration, to see where a run stalls. Run T9c reached 25 markers at its sixth iteration and
# kept them through its eleventh, every one at the east partitions' pins, which the router cannot mend; the stage stops
# after twelve iterations rather than run to 64, and the markers it leaves stay in the report.
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 12 -verbose 1

# antennas that the router left, mended by diodes and routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $::env(STAGE_REPORT).antenna

release_trunk
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $::env(STAGE_OUT)
