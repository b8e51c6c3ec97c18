set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Three flavours and the grid srams, at SS until the clock tree is built. From then on SS and FF are loaded
# together, so that hold is repaired at both.
set corners ss
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set kit_corner [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty {*}$corner_flag $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.$suffix
    }
  }
  read_liberty {*}$corner_flag $platform/lib/NLDM/fakeram_256x128.lib
}

read_db $::env(STAGE_IN)

# Once the tree is built, clocks are propagated and port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# OpenSTA only warns when a constraint names nothing, and such a constraint must stop the flow
utl::teeStringBegin
read_sdc $::env(PART_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $line]} {
    error "constraint matches nothing: $line"
  }
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] vt_budget.tcl]
set_dont_use $::base_dont_use

# every endpoint must be constrained
proc require_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [utl::teeStringEnd]]
  if {$found ne ""} {
    error "timing setup is not clean"
  }
}
