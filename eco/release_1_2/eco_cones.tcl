source [file dirname [info script]]/top_open.tcl

set block [ord::get_db_block]

# Instances of the start, from its netlist. The netlist writes bus brackets in names bare, where the database
# escapes them, so names are compared without backslashes.
proc bare {name} {
  return [string map {\\ {}} $name]
}
set start_names [dict create]
set file [open $::env(START_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s+\(} $line -> master name] && $master ne "module"} {
    dict set start_names $name $master
  }
}
close $file
if {[dict size $start_names] < 1000} {
  error "only [dict size $start_names] instances read from $::env(START_NETLIST)"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] ||
    [regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} [$master getName]]}]
}

# registers that the start lacks
set added {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst] || [dict exists $start_names [bare [$inst getName]]]} continue
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) is new and is not a flip-flop"
  }
  lappend added $inst
}
if {![llength $added]} {
  error "the new netlist adds no register"
}

# driver of a net: an instance pin or an input port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  error "net [$net getName] has no driver"
}

# The cone of a pin runs back through combinational cells to registers, macros, partitions and input ports, which
# the start has under the same names.
# Synthesis buffered the decode for all the loads that share it, so buffers inside the cone are not copied, except
# where one drives an output.
proc skipped_buffer {inst} {
  return [expr {[string match BUFx* [[$inst getMaster] getName]] &&
    ![llength [[[$inst findITerm Y] getNet] getBTerms]]}]
}

set cone [dict create]
proc add_cone {net} {
  lassign [driver $net] kind object
  if {$kind ne "pin"} return
  set inst [$object getInst]
  if {[is_sequential $inst] || [dict exists $::cone [$inst getName]]} return
  if {[skipped_buffer $inst]} {
    add_cone [[$inst findITerm A] getNet]
    return
  }
  dict set ::cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      add_cone [$iterm getNet]
    }
  }
}

proc reaches_added {net seen} {
  lassign [driver $net] kind object
  if {$kind ne "pin"} {
    return 0
  }
  set inst [$object getInst]
  if {$inst in $::added} {
    return 1
  }
  if {[is_sequential $inst] || [$inst getName] in $seen} {
    return 0
  }
  lappend seen [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_added [$iterm getNet] $seen]} {
      return 1
    }
  }
  return 0
}

foreach flop $added {
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      add_cone [$iterm getNet]
    }
  }
}

# outputs that the added registers now drive
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  if {[reaches_added [$bterm getNet] {}]} {
    add_cone [$bterm getNet]
    lappend ports $bterm
  }
}

# A net inside the patch gets a new name. A net at its edge is named by what drives it in the start.
proc net_ref {net} {
  lassign [driver $net] kind object
  if {$kind eq "port"} {
    return [list port [$object getName]]
  }
  set inst [$object getInst]
  if {$inst in $::added || [dict exists $::cone [$inst getName]]} {
    return [list new [$net getName]]
  }
  if {![is_sequential $inst] && [skipped_buffer $inst]} {
    return [net_ref [[$inst findITerm A] getNet]]
  }
  if {![dict exists $::start_names [bare [$inst getName]]]} {
    error "[$net getName] is driven by [$inst getName], which the start lacks"
  }
  return [list pin [$inst getName] [[$object getMTerm] getName]]
}

set out [open $::env(PATCH_OUT) w]
puts $out "# written by flow/scripts/eco_cones.tcl from [file tail $::env(STAGE_IN)]"
foreach flop $added {
  puts $out [list register [$flop getName] [[$flop getMaster] getName]]
}
dict for {name inst} $cone {
  puts $out [list cell $name [[$inst getMaster] getName]]
}
foreach inst [concat $added [dict values $cone]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ($inst in $added && $pin eq "CLK") || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      puts $out [list drive [$inst getName] $pin [$net getName]]
    } else {
      puts $out [list load [$inst getName] $pin [net_ref $net]]
    }
  }
}
foreach bterm $ports {
  puts $out [list port [$bterm getName] [net_ref [$bterm getNet]]]
}
close $out

puts "eco cones: [llength $added] registers added ([join [lmap flop $added {$flop getName}] {, }]),\
  [dict size $cone] combinational cells, [llength $ports] outputs rewired\
  ([join [lmap bterm $ports {$bterm getName}] {, }])"
