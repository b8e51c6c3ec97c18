set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# One corner a session, as for the partition's views, so that every arc takes its own corner's cells.
set corner $::env(MODEL_CORNER)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(PART_VIEWS)/tci_part_$corner.lib

read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# The base constraints in the sign-off's func mode leave scan_en free, so the one model holds the arcs of both modes
# and the user's case analysis picks them. The flow's input margin and scan_en multicycle are left out.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1

# The top's constraints without its driver, derates and uncertainty, as for the partition's views. A driving cell on
# clk would be counted into every arc, and the user applies its own derates and uncertainty to the model's arcs. The
# commands are kept and applied once the model is written.
set left_out {set_driving_cell set_timing_derate set_clock_uncertainty}
set held_back {}
foreach command $left_out {
  rename ::$command ::model_$command
  proc ::$command {args} "lappend ::held_back \[linsert \$args 0 $command\]"
}
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set messages [utl::teeStringEnd]
foreach command $left_out {
  rename ::$command {}
  rename ::model_$command ::$command
}
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $line]} {
    error "constraint matches nothing: $line"
  }
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Each output gets one clock-to-output delay an edge, the late one, so a hold check at an output reads the late path.
set model $::env(MODEL_DIR)/tci_top_$corner.lib
file mkdir $::env(MODEL_DIR)
write_timing_model -library_name tci_top_$corner -cell_name tci_top $model

# The port budgets count from the clock arrival at the top's register nearest the mean, late for setup and early for
# hold, with the top's driver and derates. The model holds no such register, so its check takes the arrivals from
# here.
foreach call $held_back {
  {*}$call
}
set reference [open $::env(MODEL_DIR)/tci_top_${corner}_reference.tcl w]
set arrivals {}
foreach clock {clk axi_clk} {
  set pins [lmap key [array names ::clock_arrival::chosen $clock,*] {set ::clock_arrival::chosen($key)}]
  if {[llength $pins] != 1} {
    error "[llength $pins] reference registers for $clock"
  }
  set early [format %.1f [get_property $pins arrival_min_rise]]
  set late [format %.1f [get_property $pins arrival_max_rise]]
  puts $reference [list set model_reference($clock) [list [get_full_name $pins] $early $late]]
  lappend arrivals "$clock $early to $late ps"
}
close $reference

# The model's setup and hold values are single figures taken with ideal edges at the pins, so a slow edge from the
# SoC is not seen in them. Each input pin carries the partition views' 100 ps transition limit for the same reason.
set file [open $model]
set lines [split [read $file] \n]
close $file
set edited {}
set previous ""
set limited 0
foreach line $lines {
  lappend edited $line
  if {[regexp {^\s*direction : input;} $line] && [regexp {^\s*pin\(} $previous]} {
    regexp {^(\s*)} $line all indent
    lappend edited "${indent}max_transition : 100;"
    incr limited
  }
  if {[string trim $line] ne ""} {
    set previous $line
  }
}
if {!$limited} {
  error "no input pins in $model"
}
set file [open $model w]
puts -nonewline $file [join $edited \n]
close $file
puts "tci_top $corner: $limited input pins limited to 100 ps, reference arrival [join $arrivals {, }]"
