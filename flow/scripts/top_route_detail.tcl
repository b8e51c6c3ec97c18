source [file dirname [info script]]/$::env(OPEN_SCRIPT)

set drc_report $::env(STAGE_REPORT).drc
# the markers of every iteration, to see where a run stalls
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1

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
