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
# derates are kept for the setup and hold values below.
set left_out {set_driving_cell set_timing_derate set_clock_uncertainty}
set held_back {}
foreach command $left_out {
  rename ::$command ::model_$command
  proc ::$command {args} "lappend ::held_back \[linsert \$args 0 $command\]"
}

# the clock of each input's delays
rename ::set_input_delay ::model_set_input_delay
proc ::set_input_delay {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [get_ports [lindex $args end]] {
    set name [get_full_name $port]
    if {![info exists ::launch_clocks($name)] || $clock ni $::launch_clocks($name)} {
      lappend ::launch_clocks($name) $clock
    }
  }
  uplevel 1 [linsert $args 0 ::model_set_input_delay]
}

utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set messages [utl::teeStringEnd]
foreach command [concat $left_out set_input_delay] {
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

# The capture clocks of each input's setup and hold values
set file [open $model]
set text [read $file]
close $file
set captures {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : setup_rising;} $line]} {
    dict lappend captures $pin $related
  }
}
if {![dict size $captures]} {
  error "no setup values in $model"
}

# Worst slack from each input and data edge less the arrival at the reference register of the input's clock, which
# leaves the block's own clock and data paths and the budget. An input captured in both clocks is searched path by
# path, the others take the slack of the port. The arrival is not read at the port, because OpenSTA gives none
# there for one edge of some ports (axi_rst_n rising).
proc input_slacks {captures} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set reference($clock,max) [get_property $pin arrival_max_rise]
    set reference($clock,min) [get_property $pin arrival_min_rise]
  }
  set found {}
  dict for {name clocks} $captures {
    set port [get_ports $name]
    if {![info exists ::launch_clocks($name)] || [llength $::launch_clocks($name)] != 1} {
      error "$name has no single clock in its input delays"
    }
    foreach check {max min} {
      set arrival $reference($::launch_clocks($name),$check)
      foreach edge {rise fall} {
        set sign [expr {$check eq "max" ? 1 : -1}]
        if {[llength $clocks] == 1} {
          dict set found [list $name $clocks $check $edge] \
            [expr {[get_property $port slack_${check}_$edge] + $sign * $arrival}]
          continue
        }
        foreach end [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1] {
          set key [list $name [get_name [get_property $end endpoint_clock]] $check $edge]
          set slack [expr {[sta::time_sta_ui [$end slack]] + $sign * $arrival}]
          if {![dict exists $found $key] || $slack < [dict get $found $key]} {
            dict set found $key $slack
          }
        }
      }
    }
  }
  return $found
}

# OpenSTA derates delay arcs only, and write_timing_model leaves the derates out. An input's setup and hold values
# hold the block's own clock insertion and data path, which the user's derates never reach, so the top's derates are
# measured here and added to those values alone. The clock-to-output arcs stay underated, because the user derates
# them as it derates any cell.
set ideal [input_slacks $captures]
foreach call $held_back {
  if {[lindex $call 0] eq "set_timing_derate"} {
    {*}$call
  }
}
set derated [input_slacks $captures]
set added {}
dict for {key slack} $ideal {
  if {![dict exists $derated $key]} {
    error "no derated path for [join $key]"
  }
  dict set added $key [expr {$slack - [dict get $derated $key]}]
}

# The model's setup and hold values are single figures taken with ideal edges at the pins, so a slow edge from the
# SoC is not seen in them. Each input pin carries the partition views' 100 ps transition limit for the same reason.
set lines [split $text \n]
set edited {}
set previous ""
set limited 0
set pin ""
set check ""
set derated_values 0
set largest {0 -}
set arc_checks {setup_rising max hold_rising min rising_edge {} max_clock_tree_path {} min_clock_tree_path {}}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set check ""
  } elseif {[regexp {^\s*related_pin : "(\S+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    if {![dict exists $arc_checks $type]} {
      error "arc of type $type at $pin in $model"
    }
    set check [dict get $arc_checks $type]
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
    set key [list $pin $related $check $edge]
    if {![dict exists $added $key]} {
      error "no derate measured for the $type arc of $pin to $related, $edge"
    }
    set amount [dict get $added $key]
    set line [format "%s%.5f%s" $head [expr {$value + $amount}] $tail]
    incr derated_values
    if {$amount > [lindex $largest 0]} {
      set largest [list $amount "$pin $type $edge"]
    }
  }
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
if {!$limited || !$derated_values} {
  error "no input pins or no setup and hold values in $model"
}
set file [open $model w]
puts -nonewline $file [join $edited \n]
close $file
puts [format "tci_top %s: %d input pins limited to 100 ps, %d setup and hold values derated, at most %+.1f ps (%s)" \
  $corner $limited $derated_values {*}$largest]
