source [file dirname [info script]]/$::env(OPEN_SCRIPT)

# The clock trunk's double-width rule serves the tree's wire estimate and global route, but detailed routing does not
# converge with it: at run T9b the router's seventh iteration left 83 markers as its sixth had, 53 of them on the two
# trunk nets (M5 shapes that must be rectangles where the wide wires meet the taps, and M6 shorts beside the supply
# straps), and 3 more on a delay buffer's net with the tree builder's double-spacing rule. Every clock net with a
# rule, the trunk and 225 of the tree builder's nets at run T9c, is routed in detail at the default width and
# spacing, inside global route's guides.
set relaxed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend relaxed [$net getName]
  }
}
puts "non-default rule taken off for detailed routing: [join $relaxed {, }]"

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

if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $::env(STAGE_OUT)
