source [file dirname [info script]]/$::env(OPEN_SCRIPT)
source [file dirname [info script]]/top_trunk.tcl
source [file dirname [info script]]/eco_route.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# the start's own extraction, with the port budgets read again on it as in the ECO stage
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
read_sdc $::env(TOP_SDC)

report_slack start

# patch from eco_cones.tcl
set registers {}
set cells {}
set loads {}
set drives {}
set ports {}
set file [open $::env(PATCH_IN)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    register {lappend registers [lrange $line 1 end]}
    cell {lappend cells [lrange $line 1 end]}
    load {lappend loads [lrange $line 1 end]}
    drive {lappend drives [lrange $line 1 end]}
    port {lappend ports [lrange $line 1 end]}
    default {error "unknown patch line: $line"}
  }
}
close $file

# The clock trunk is held before the global router takes its copy of the wiring.
hold_trunk $block
global_route -start_incremental -allow_congestion

# instances: registers keep their names and become scan flip-flops, as in the flow's scan stage; gates are renamed
set scan_enable [[$block findBTerm scan_en] getNet]
set created [dict create]
set added_registers {}
foreach entry $registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "register $name is a $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict set created $name $inst
  lappend added_registers $inst
}
foreach entry $cells {
  lassign $entry name master
  set new_name [regsub {/_(\d+)_$} $name {/eco_\1}]
  if {$new_name eq $name || [$block findInst $new_name] ne "NULL"} {
    error "no free name for $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $new_name]
  dict set created $name $inst
}

# nets inside the patch
set new_nets [dict create]
set count 0
foreach entry $drives {
  lassign $entry name pin net_name
  set net [odb::dbNet_create $block "eco_net_[incr count]"]
  [[dict get $created $name] findITerm $pin] connect $net
  dict set new_nets $net_name $net
}

# An input port's net is taken after the buffers and delay cells that the flow put in a chain at the port, the input
# buffer and the port's hold delay, so that the patch sees the port as the start's logic does.
proc input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc resolve {block reference} {
  switch -- [lindex $reference 0] {
    new {
      return [dict get $::new_nets [lindex $reference 1]]
    }
    port {
      return [input_net $block [lindex $reference 1]]
    }
    pin {
      lassign $reference kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the start has no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_net_[incr ::count]"]
        [$inst findITerm $pin] connect $net
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

set touched {}
foreach entry $loads {
  lassign $entry name pin reference
  set net [resolve $block $reference]
  [[dict get $created $name] findITerm $pin] connect $net
  lappend touched $net
}

# outputs move from their old drivers, which are swept when nothing else reads them
set removed {}
proc sweep {block net} {
  if {[llength [$net getBTerms]]} return
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks || $driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed "[$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $block $input
  }
}
foreach entry $ports {
  lassign $entry port reference
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  set net [resolve $block $reference]
  $bterm connect $net
  lappend touched $net
  sweep $block $old
}
puts "eco: [dict size $created] cells added ([llength $added_registers] registers), [llength $removed] removed:\
  [join $removed {, }]"

# Each new cell starts at the centre of the start's pins on its nets, and a cell with none at the centre of its new
# neighbours. The new registers' clock leaf is chosen after that.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts [dict values $created]
set position [dict create]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $scan_enable} continue
    foreach other [$net getITerms] {
      if {[$other getInst] in $new_insts} continue
      lassign [pin_centre $other] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] fixed]
  }
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $position $inst] && [lindex [dict get $position $inst] 2] eq "fixed"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $position $neighbour]} {
          lappend xs [lindex [dict get $position $neighbour] 0]
          lappend ys [lindex [dict get $position $neighbour] 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] free]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock leaf of a new register: a buffer net of axi_clk with no clock gate above it and registers on it, within
# 30 um, whose registers' mean arrival at SS lies nearest the mean of every free axi_clk register.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $added_registers} continue
  set net [[$inst findITerm CLK] getNet]
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$net eq "NULL" || $pin eq "" || [get_full_name [get_property $pin clocks]] ne "axi_clk"} continue
  if {[dict exists $leaves $net] || ![gated $net]} {
    dict lappend leaves $net [get_property $pin arrival_max_rise]
  }
}
set free_arrivals [concat {*}[dict values $leaves]]
set mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
puts [format "clock: %d free axi_clk registers on %d leaves, mean arrival %.1f ps at SS" [llength $free_arrivals] \
  [dict size $leaves] $mean]
foreach flop $added_registers {
  lassign [$flop getLocation] x y
  set best ""
  dict for {net arrivals} $leaves {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
      }
    }
    set distance [expr {hypot([tcl::mathop::+ {*}$xs] / [llength $xs] - $x, [tcl::mathop::+ {*}$ys] / [llength $ys] - $y)}]
    if {$distance > 30000} continue
    set offset [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean)}]
    if {$best eq "" || $offset < [lindex $best 1]} {
      set best [list $net $offset]
    }
  }
  if {$best eq ""} {
    error "no free axi_clk leaf within 30 um of [$flop getName]"
  }
  lassign $best net offset
  [$flop findITerm CLK] connect $net
  lappend touched $net
  puts [format "clock: %s on %s, whose registers are %.1f ps from the mean" [$flop getName] [$net getName] $offset]
}

# Scan: the new registers go into chain 0 ahead of the axi_clk register nearest them, so that the chain's other
# links stay as they are.
set xs {}
set ys {}
foreach flop $added_registers {
  lassign [$flop getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set next ""
dict for {net arrivals} $leaves {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $added_registers} continue
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$next eq "" || $distance < [lindex $next 1]} {
      set next [list $inst $distance]
    }
  }
}
set next [lindex $next 0]
set net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
lappend touched $net
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    $added_registers] {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_net_[incr count]"]
    [$flop findITerm QN] connect $net
  }
}
[$next findITerm SI] connect $net
lappend touched $net

# The scan enable comes from the next register's branch of the enable's buffer tree, which the flow repaired for
# hold. Taken straight from the port, it missed hold by 47 ps at SS.
set enable [[$next findITerm SE] getNet]
foreach flop $added_registers {
  [$flop findITerm SE] connect $enable
}
lappend touched $enable
puts "scan: [llength $added_registers] registers put into chain 0 ahead of [$next getName], enable from [$enable getName]"

global_connect

# legalization of the new cells alone
place_only $block $new_insts 3000
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "placed %s (%s) at %.3f, %.3f um, %.1f um from its start" [$inst getName] [[$inst getMaster] getName] \
    [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] [expr {hypot($placed_x - $x, $placed_y - $y) / 1000.0}]]
}
write_db $::env(PATCH_OUT)

# Only the nets on new cells and those whose pins changed are routed again, around the held trunk.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
route_touched $block $touched $::env(STAGE_REPORT)

write_db $::env(STAGE_OUT)
