set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# Three flavours, the candidate buffers and the partition view, at SS until the clock tree is built. From then on
# SS and FF are loaded together, so that hold is repaired at both.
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
  read_liberty {*}$corner_flag $platform/lib/NLDM/fakeram7_64x256.lib
  read_liberty {*}$corner_flag $::env(PART_VIEWS)/tci_part_$corner.lib
}

if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $::env(PART_VIEWS)/tci_part.lef
  read_verilog $::env(STAGE_IN)
  link_design tci_top
} else {
  read_db $::env(STAGE_IN)
}

# Once the tree is built, clocks are propagated and port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# OpenSTA only warns when a constraint names nothing, and such a constraint must stop the flow
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $line]} {
    error "constraint matches nothing: $line"
  }
}

# M8 and M9 carry only supply, but the drop analysis stops without their resistance
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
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
