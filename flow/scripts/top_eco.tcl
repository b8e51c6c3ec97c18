source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/top_trunk.tcl

set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}

# The port budgets count from a register at the mean clock arrival, chosen when the constraints are read. Read ahead
# of the parasitics they take a register that is at the mean only on ideal wires: at run T12 the flow read -0.0 ps of
# hold at FF where sign-off read -8.6 ps (cand_data[96]). They are read again on the routed extraction.
read_sdc $::env(TOP_SDC)
require_constrained

proc report_slack {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

proc worst {side} {
  set found {}
  foreach corner $::corners {
    lappend found [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  }
  return [tcl::mathfunc::min {*}$found]
}

# A cell keeps its footprint and pins in every flavour, so a threshold-voltage swap in place keeps its wires.
proc footprint {inst} {
  set base [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

report_slack before

# placement and connections before the edits
remove_fillers
set placed {}
set connected {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
  dict set connected [$inst getName] [signal_nets $inst]
}

# late clock branches
# The balance works on global route's estimate and only ever adds delay. On the routed wires of run T10, the grid
# port registers behind u_grid_loader/u_gate_held came 57 ps after the port registers' mean at SS, over the 50 ps
# port skew limit, and missed hold from grid_data, with a delay buffer of the balance still ahead of their gate.
# A delay buffer ahead of a clock gate or region buffer whose registers arrive over 20 ps after the top's mean is
# removed, while the branch stays no more than 10 ps early.
proc branch_registers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set top_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL" || [$master isBlock]} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin ne "" && [get_full_name [get_property $pin clocks]] eq "clk"} {
    lappend top_registers [$inst getName]/CLK
  }
}
set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend branches [list $name CLK GCLK]
  } elseif {[regexp {^clk_region\d+$} $name]} {
    lappend branches [list $name A Y]
  }
}

set clock_removed 0
for {set round 0} {$round < 3} {incr round} {
  set mean [mean_arrival $top_registers]
  set delays {}
  foreach branch $branches {
    lassign $branch name input output
    set inst [$block findInst $name]
    set registers [branch_registers [[$inst findITerm $output] getNet]]
    if {![llength $registers]} continue
    set late [expr {[mean_arrival $registers] - $mean}]
    if {$late <= 20.0} continue
    set driver ""
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *_delay* [$driver getName]]} continue
    set delay [expr {[pin_arrival $driver Y] - [pin_arrival $driver A]}]
    if {$late - $delay < -10.0} continue
    puts [format "clock branch %s: %+.1f ps against the mean of %.1f ps, delay buffer %s of %.1f ps removed" \
      $name $late $mean [$driver getName] $delay]
    lappend delays [$driver getName]
  }
  if {![llength $delays]} break
  # one at a time, since remove_buffers with no match strips every buffer
  foreach name $delays {
    set count [llength [$block getInsts]]
    remove_buffers [get_cells $name]
    if {[llength [$block getInsts]] != $count - 1} {
      error "removing $name changed [expr {$count - [llength [$block getInsts]]}] cells"
    }
    incr clock_removed
  }
}
puts "eco: $clock_removed clock delay buffers removed"

source [file join [file dirname [info script]] port_skew.tcl]
report_port_skew before

# slew and capacitance
repair_design -slew_margin 10 -cap_margin 10

# setup by threshold voltage and size only
repair_setup_vt -sequence vt_swap,sizeup -setup_margin 10 -repair_tns 100

# hold by delay cells at the capture registers
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 10

# Endpoints that the resizer left (RSZ-0064) take one delay cell ahead of the register pin, kept only while the
# worst setup slack does not fall below zero or its value before. The cell's name comes back from insert_buffer,
# which appends a number, because remove_buffers with a name that matches nothing strips every buffer.
# The endpoints are named before any edit: a path object found earlier is stale once the netlist changes, and
# reading it stopped the session with a segmentation fault (run T10).
set mended 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend endpoints [get_full_name $pin]
  }
}
foreach name $endpoints {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= 0} {
    continue
  }
  set setup [worst max]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set buffer [get_full_name [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold \
    -net_name eco_hold_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  if {[worst max] < min(0.0, $setup)} {
    remove_buffers [get_cells $buffer]
    puts "hold at [get_full_name $pin]: delay cell undone"
  } else {
    incr mended
  }
}
set_dont_use $delay_cells
report_slack repaired

# Every other cell is locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [lindex [dict get $placed $name] 1] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# edits by kind
set swapped 0
set resized 0
set inserted 0
set delays 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set nets [signal_nets $inst]
  if {![dict exists $placed $name]} {
    incr inserted
    if {[string match HB* $master]} {
      incr delays
    }
    lappend touched {*}$nets
    continue
  }
  lassign [dict get $placed $name] old cell
  if {$old ne $master && [lindex $cell 0] eq [lindex [footprint $inst] 0]} {
    incr swapped
  } elseif {$old ne $master} {
    incr resized
  }
  set before [dict get $connected $name]
  if {$cell ne [footprint $inst]} {
    lappend touched {*}$nets {*}$before
  } else {
    foreach net $nets {
      if {$net ni $before} {
        lappend touched $net
      }
    }
    foreach net $before {
      if {$net ni $nets} {
        lappend touched $net
      }
    }
  }
}
set removed 0
dict for {name nets} $connected {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend touched {*}$nets
  }
}
puts "eco: $swapped threshold-voltage swaps, $resized resized, $inserted inserted ($delays delay cells,\
  $mended of them at leftover endpoints), $removed removed"

# The clock trunk keeps the wires of its own stage while the rest is routed again.
hold_trunk $block

# The whole top is routed again, globally and in detail, as the routing stages do. Rerouting only the changed nets
# stalled at run T10: the detailed router held 271 markers from its fourth iteration to its 64th, on the new cells'
# nets and beside the supply straps nearest the partitions. Incremental global routing also stopped with GRT-0703
# once a clock delay buffer was removed.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: [llength [lsort -unique $touched]] nets with moved or changed pins, wires of $unrouted nets destroyed"

set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3-$::env(ROUTING_TOP) $::env(UPPER_ADJUSTMENT)
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(STAGE_REPORT).congestion
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

set drc_report $::env(STAGE_REPORT).drc
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1

# antennas on the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  incr rounds
}
release_trunk
set antennas [check_antennas -report_file $::env(STAGE_REPORT).antenna]

if {![file exists $drc_report]} {
  error "the router wrote no marker report"
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $markers routing markers, $antennas antenna violations after $rounds repair rounds"
if {$markers > 0 || $antennas > 0} {
  write_db $::env(STAGE_REPORT).odb
  error "detailed routing left $markers markers and $antennas antenna violations, see $::env(STAGE_REPORT)"
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)

# timing on the new wires, extracted once the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_OUT)
}
report_slack after
if {[report_port_skew after]} {
  puts "eco: port skew over the balance's bound"
}
