# Loads both netlists, their parasitics (the partition's once for each instance) and the constraints of $mode at
# $corner, for flat timing and the partition budget derivation.
# Every library file is named by its release, because the kit holds two releases of SIMPLE RVT FF.
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.$suffix
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib
set inputs [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $::env(FLAT_SDC)]
foreach file [concat $libraries $inputs] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# The tool prints what it can't match as warnings and carries on. Capture the output of a command, so that a
# warning can stop the run.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

proc refuse_warnings {step text} {
  set warnings [lsearch -all -inline -regexp [split $text \n] {^Warning}]
  if {[llength $warnings]} {
    error "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

foreach library $libraries {
  read_liberty $library
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design tci_top

# A cell without a timing view is linked as a black box and breaks its paths silently. Only physical cells may lack one.
set references {}
foreach cell [get_cells -hierarchical *] {
  dict set references [get_property $cell ref_name] [get_property $cell is_hierarchical]
}
set black_boxes {}
dict for {reference hierarchical} $references {
  if {$hierarchical || [string match {TAPCELL*} $reference] || [string match {FILLER*} $reference]
      || [string match {DECAP*} $reference]} {
    continue
  }
  if {![llength [get_lib_cells -quiet */$reference]]} {
    lappend black_boxes $reference
  }
}
if {[llength $black_boxes]} {
  error "no timing view for [join $black_boxes {, }]"
}

# parasitics, the partition's once for each instance
set partitions {}
foreach cell [get_cells -filter "ref_name == tci_part" *] {
  lappend partitions [get_full_name $cell]
}
set partitions [lsort $partitions]
if {![llength $partitions]} {
  error "tci_top holds no tci_part instance"
}
refuse_warnings "read_spef $::env(TOP_SPEF)" [captured {read_spef $::env(TOP_SPEF)}]
foreach partition $partitions {
  refuse_warnings "read_spef -path $partition" [captured {read_spef -path $partition $::env(PART_SPEF)}]
}

# SIGNOFF_MODE sets the periods of the mode and drops the flow's scan_en multicycle. With clock_tree_built the
# port budgets count from the mean arrival of the built tree.
set SIGNOFF_MODE $mode
set clock_tree_built 1
refuse_warnings "read_sdc $::env(FLAT_SDC)" [captured {read_sdc $::env(FLAT_SDC)}]
set_propagated_clock [all_clocks]

