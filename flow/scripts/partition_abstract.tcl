set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# One corner a session. With several loaded, every view gets the slow clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(STAGE_IN)

# the routed partition has its tree, the placed one ideal clocks
set routed [expr {$::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}

# The partition's constraints without its driver, derates, uncertainty and the flow's scan_en multicycle. A driving
# cell on clk is counted into every arc of the view, and the top applies its own derates and uncertainty to the
# view's arcs.
set left_out {set_driving_cell set_timing_derate set_clock_uncertainty set_multicycle_path}
foreach command $left_out {
  rename ::$command ::abstract_$command
  proc ::$command {args} {}
}
read_sdc $::env(PART_SDC)
foreach command $left_out {
  rename ::$command {}
  rename ::abstract_$command ::$command
}

source $platform/setRC.tcl
if {$routed} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS)
write_timing_model -library_name tci_part_$corner -cell_name tci_part $::env(VIEWS)/tci_part_$corner.lib

# Reads a view file as lines, and writes lines back to it.
proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts -nonewline $file [join $lines \n]
  close $file
}

# The view's setup and hold constraints are single values that do not depend on the edge at the pin, while the
# partition's own sign-off drives each input from a BUFx2. A slow edge at the top slows the partition's input buffers
# and the view does not show it: at run T8b's global route, a 279 ps edge on u_part_nw/scan_in[0] left the flat
# timing 64 ps short while the top's own timing read +21 ps. Each input pin therefore carries a transition limit,
# which the top's repair meets and sign-off checks. At 100 ps, a BUFx2 driving 23 fF is 17 ps slower than at 20 ps
# (the kit's SS table).
proc limit_input_transition {path limit} {
  set lines [read_lines $path]
  set out {}
  set previous ""
  set limited 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*direction : input;} $line] && [regexp {^\s*pin\(} $previous]} {
      regexp {^(\s*)} $line all indent
      lappend out "${indent}max_transition : $limit;"
      incr limited
    }
    if {[string trim $line] ne ""} {
      set previous $line
    }
  }
  if {!$limited} {
    error "no input pins in $path"
  }
  write_lines $path $out
  puts "transition limit of $limit ps on $limited input pins"
}
limit_input_transition $::env(VIEWS)/tci_part_$corner.lib 100

# The drop analysis draws a block's current from the centre of each of its supply pin shapes. Drawn as whole straps,
# each of the partition's 17 M6 straps a net gave up its current at one point, which reached the top's grid through
# the one M7 strap beside it: the early drop run read 3.07% for that alone, against 0.68% with the pins drawn in
# pieces (run record "T7: top sign-off and supply grid"). The partition's own grid joins every strap to every M7
# crossing, so the current does enter along the straps' length. The pieces abut, so the pins' outline, and the vias
# that the top puts on them, stay the same.
proc split_supply_pins {path length} {
  set lines [read_lines $path]
  set pin ""
  set out {}
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line all name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line all name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line all indent x0 y0 x1 y1]} {
      if {$x1 - $x0 < $y1 - $y0} {
        error "supply pin of $pin at $x0 $y0 is not a horizontal strap"
      }
      for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {min($x + $length, $x1)}]} {
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 [expr {min($x + $length, $x1)}] $y1]
        incr pieces
      }
      continue
    }
    lappend out $line
  }
  if {!$pieces} {
    error "no supply pin shapes in $path"
  }
  write_lines $path $out
  puts "supply pins drawn in $pieces pieces of at most $length um"
}

# The top feeds the partition's clock pin early by the mean arrival at these registers, so that both levels'
# registers are clocked together.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tci_part.lef
  split_supply_pins $::env(VIEWS)/tci_part.lef 5.4
  set latency [open $::env(VIEWS)/tci_part_latency.tcl w]
  puts $latency [format "set partition_latency %.1f" [mean_clock_arrival clk]]
  close $latency
}
