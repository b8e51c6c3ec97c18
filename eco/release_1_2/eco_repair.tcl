source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/top_trunk.tcl
source [file dirname [info script]]/eco_route.tcl

set block [ord::get_db_block]

# parasitics of the routed patch, extracted in a session of their own, and the port budgets read again on them
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
read_sdc $::env(TOP_SDC)
require_constrained

report_slack before

# The start's cells are held as they are, so that the resizer can only resize the patch's own cells and buffer nets.
# The patch's cells are its registers, named in the cone file, and its gates, whose names begin with eco_.
set patch_registers {}
set file [open $::env(PATCH_IN)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "register"} {
    lappend patch_registers [lindex $line 1]
  }
}
close $file
set held {}
set before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [[$inst getMaster] getName]
  if {$name ni $patch_registers && ![string match */eco_* $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

hold_trunk $block
global_route -start_incremental -allow_congestion

repair_design
repair_timing -setup -sequence vt_swap,sizeup -setup_margin 5

# Hold is mended at the patch's own endpoints only: the pins of its registers and the pins that its cells drive. The
# resizer's own hold repair takes every endpoint under its margin, the start's too, and stopped on an input port
# (RSZ-3009 at cand_data[96], +2.9 ps at FF). Each endpoint under 15 ps takes one delay cell a round, kept only while
# the worst setup slack stays above zero. Sign-off counts the port budgets from its own reference register and reads
# TT too: with 5 ps here it read +4.4 ps at TT from s_axi_bready, against +11.3 ps for release 1.1's worst, and the
# new registers' inputs have over 500 ps of setup to give.
proc patch_pin {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst getName] in $::patch_registers} {
    return 1
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    return 0
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  return [expr {[string match *eco_* $name] || $name in $::patch_registers}]
}

foreach inst $held {
  $inst setDoNotTouch 0
}

set mended 0
for {set round 0} {$round < 8} {incr round} {
  set endpoints {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 15] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [patch_pin $pin]} {
        lappend endpoints [get_full_name $pin]
      }
    }
  }
  set endpoints [lsort -unique $endpoints]
  if {![llength $endpoints]} break
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [worst max]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set buffer [get_full_name [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold \
      -net_name eco_hold -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    if {[worst max] < min(0.0, $setup)} {
      remove_buffers [get_cells $buffer]
      puts "repair: hold at $name, delay cell undone"
    } else {
      incr mended
    }
  }
}
puts "repair: $mended delay cells at the patch's hold endpoints"

# new and changed cells, and the nets on them
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set inserted [llength [lmap inst $changed {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]]
puts "repair: [llength $changed] cells changed, $inserted of them inserted"
report_slack repaired

if {[llength $changed]} {
  place_only $block $changed 3000
  route_touched $block $touched $::env(STAGE_REPORT)
} else {
  release_trunk
}

write_db $::env(STAGE_OUT)

# timing on the new wires, extracted once the database is written because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_OUT)
}
report_slack after
