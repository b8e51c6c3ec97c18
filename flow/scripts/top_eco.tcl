source [file dirname [info script]]/$::env(OPEN_SCRIPT)

set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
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

# placement, connections and wires before the edits
remove_fillers
set placed {}
set connected {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]]
  dict set connected [$inst getName] [signal_nets $inst]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# The global router records every edit from here on and reroutes those nets at the end.
global_route -start_incremental -allow_congestion

# slew and capacitance
repair_design -slew_margin 10 -cap_margin 10

# setup by threshold voltage and size only
repair_timing -setup -sequence vt_swap,sizeup -setup_margin 5 -repair_tns 100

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
    -net_name eco_hold -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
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

# Wires of every net whose pins changed or moved are destroyed, and the router connects them again.
set destroyed {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set destroyed $name 1
  }
}

# The resizer undoes a rejected move by rebuilding the cell, which drops the wires of its nets although none of its
# pins moved. Those nets are counted here and routed with the rest.
set lost 0
foreach name [dict keys $wired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $destroyed $name]} {
    incr lost
  }
}
puts "eco: [dict size $destroyed] nets with moved or changed pins unrouted, $lost more had lost their wires"

global_route -end_incremental -allow_congestion

# DRT-1231 (a pin without an access point) can stop the router on nets that the edits never touched. Their wires are
# destroyed as well and the router runs again.
proc route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log "[utl::teeStringEnd]\n$message"
    if {!$failed} {
      return
    }
    set nets {}
    foreach line [split $log \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {\S+} $line] {
        set word [string trim $word ".,:()'\""]
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          lappend nets $net
        }
      }
    }
    if {$nets eq {}} {
      error "detailed routing failed: $message"
    }
    foreach net [lsort -unique $nets] {
      puts "eco: [$net getName] unrouted after DRT-1231"
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed routing still fails after $attempt attempts"
}

set drc_report $::env(STAGE_REPORT).drc
file delete $drc_report
route $drc_report

# antennas on the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  route $drc_report
  incr rounds
}
set antennas [check_antennas -report_file $::env(STAGE_REPORT).antenna]

if {![file exists $drc_report]} {
  error "the router wrote no marker report"
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $markers routing markers, $antennas antenna violations after $rounds repair rounds"
if {$markers > 0 || $antennas > 0} {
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
