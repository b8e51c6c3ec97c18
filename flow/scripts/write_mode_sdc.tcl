# Writes one mode's constraints as a file that stands alone: the committed mode file is read on the routed database
# with its parasitics, at SS with clocks propagated, and OpenSTA writes what it holds. The port budgets, which the
# committed files count from the registers' mean clock arrival through the sign-off's helper, come out as delays
# against a named register clock pin, and the case analysis of the mode is kept.
#
# Environment: LEVEL (tci_part or tci_top), STAGE_IN (routed .odb), SPEF, MODE (func or shift), SDC_IN (the committed
# mode file), SDC_OUT, PART_VIEWS (the partition's views, for the top), THREADS.
set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.$suffix
  }
}
if {$::env(LEVEL) eq "tci_top"} {
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty $::env(PART_VIEWS)/tci_part_ss.lib
} else {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# The mode files take their mode from SIGNOFF_MODE, as in sign-off, and count port budgets from the built tree.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_IN)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $line]} {
    error "constraint matches nothing: $line"
  }
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)

# The written file must name the mode's clocks and carry port delays, or it is no stand-in for the committed one.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
foreach {pattern what} {{create_clock} clocks {set_input_delay} "input delays" {set_output_delay} "output delays"
    {set_case_analysis} "case analysis"} {
  if {![regexp $pattern $text]} {
    error "$::env(SDC_OUT) has no $what"
  }
}
if {[regexp {source|at_mean_arrival} $text]} {
  error "$::env(SDC_OUT) still sources another file"
}
puts "$::env(LEVEL) $::env(MODE): [llength [regexp -all -inline -line {^set_input_delay} $text]] input delays,\
  [llength [regexp -all -inline -line {^set_output_delay} $text]] output delays written to $::env(SDC_OUT)"
