source [file dirname [info script]]/top_open.tcl
source [file dirname [info script]]/top_clock_regions.tcl
source $::env(PART_VIEWS)/tci_part_latency.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set geometry [spine_geometry $block]
set centre [dict get $geometry centre]

# Clock nets keep to M5-M7, which the tree's wire estimate assumes. On M4 a branch must go round the candidate
# buffers, and at run T6 such a detour made one gated branch 150 ps later at global route than the tree expected.
set_routing_layers -signal M2-M7 -clock M5-M7

# RVT buffers throughout, as in the partition's own tree, so that both levels' insertion scales alike between SS
# and FF
set root_master [$db findMaster BUFx16f_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_R]
set tap_master [$db findMaster BUFx12_ASAP7_75t_R]
set delay_master [$db findMaster BUFx4_ASAP7_75t_R]

# sinks of a clock port's net by kind
proc port_sinks {port} {
  set sinks [dict create partition {} sram {} gate {} register {}]
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [clock_sink_kind $iterm]
    if {$kind eq "other"} {
      error "$port drives [[$iterm getInst] getName], which is no clock sink"
    }
    dict lappend sinks $kind $iterm
  }
  return $sinks
}

set core_sinks [port_sinks clk]
set axi_sinks [port_sinks axi_clk]

# Each clock gate stands at the centre of the registers that it gates, so its branch stays inside their region.
foreach gate [concat [dict get $core_sinks gate] [dict get $axi_sinks gate]] {
  set inst [$gate getInst]
  set loads [lmap register [gated_registers [[$inst findITerm GCLK] getNet]] {$register findITerm CLK}]
  if {![llength $loads]} {
    error "clock gate [$inst getName] gates no register"
  }
  lassign [centroid $loads] x y
  $inst setLocation [microns $x] [microns $y]
}
detailed_placement

# Trunk: a root buffer at the clk port drives one buffer at the centre of the spine's crossbar region, whose net
# runs up the middle of the spine past every tap.
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_net [add_buffer $root_master clk_root $port_x [dict get $geometry y0] [[$block findBTerm clk] getNet]]
set middle [expr {([dict get $geometry y0] + [dict get $geometry north]) / 2}]
set trunk_net [add_buffer $trunk_master clk_trunk $centre $middle $root_net]

# Partitions take the trunk first, each by a buffer at the trunk level with its pin, since their own tree adds
# the partition's insertion after the pin.
foreach pin [dict get $core_sinks partition] {
  set name [[$pin getInst] getName]
  lassign [centroid [list $pin]] x y
  $pin disconnect
  set net [add_buffer $tap_master ${name}_clock $centre $y $trunk_net]
  $pin connect $net
}

# A tap at the middle of each band feeds the band's clock gates and a region buffer at the centre of its free
# registers. The tree builder then clusters the free registers and each gate's registers below them.
set regions {}
set bands [dict get $geometry bands]
for {set index 0} {$index < [llength $bands]} {incr index} {
  dict set regions $index [dict create gate {} register {}]
}
foreach kind {gate register} {
  foreach iterm [dict get $core_sinks $kind] {
    lassign [centroid [list $iterm]] x y
    set index [band_of $geometry $y]
    dict set regions $index $kind [concat [dict get $regions $index $kind] [list $iterm]]
  }
}
set tree_nets {}
dict for {index members} $regions {
  set registers [dict get $members register]
  set gates [dict get $members gate]
  if {![llength $registers] && ![llength $gates]} continue
  lassign [lindex $bands $index] low high
  set tap_y [expr {($low + $high) / 2}]
  set tap_net [add_buffer $tap_master clk_tap$index $centre $tap_y $trunk_net]
  foreach gate $gates {
    $gate disconnect
    $gate connect $tap_net
  }
  if {[llength $registers]} {
    lassign [centroid $registers] x y
    set region_net [add_buffer $tap_master clk_region$index $x $y $tap_net]
    foreach register $registers {
      $register disconnect
      $register connect $region_net
    }
    lappend tree_nets $region_net
  }
  lappend tree_nets $tap_net
}

# The candidate buffers from a tap of their own at the trunk's north end, and a buffer beside each macro's clock pin.
# Their clock pins stand at the macros' north corners, 47 um north of the tap, and take 25 fF each: fed by the tap
# alone, run T8b's global route read 123 ps of clock slew at TT on both pins, against the 60 ps limit.
set sram_net [add_buffer $tap_master clk_tap_buffers $centre [expr {[dict get $geometry north] - 2.0}] $trunk_net]
foreach pin [dict get $core_sinks sram] {
  set inst [$pin getInst]
  set box [$inst getBBox]
  lassign [centroid [list $pin]] pin_x pin_y
  # the buffer stands outside the macro on the pin's side
  if {[microns $pin_x] >= ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$pin_x + 0.2}]
  } else {
    set x [expr {$pin_x - 0.2 - [ord::dbu_to_microns [$tap_master getWidth]]}]
  }
  set y [expr {$pin_y - 0.27}]
  $pin disconnect
  $pin connect [add_buffer $tap_master clk_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _] $x $y $sram_net]
}

# axi_clk: a root at its port, a tap for its gates and a region buffer for its free registers
set port_box [[$block findBTerm axi_clk] getBBox]
set axi_port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set axi_root [add_buffer $root_master axi_clk_root $axi_port_x [dict get $geometry y0] \
  [[$block findBTerm axi_clk] getNet]]
set registers [dict get $axi_sinks register]
lassign [centroid $registers] x y
set axi_tap [add_buffer $tap_master axi_clk_tap $x $y $axi_root]
foreach gate [dict get $axi_sinks gate] {
  $gate disconnect
  $gate connect $axi_tap
}
set axi_region [add_buffer $tap_master axi_clk_region $x $y $axi_tap]
foreach register $registers {
  $register disconnect
  $register connect $axi_region
}
lappend tree_nets $axi_tap $axi_region

# every gate's own net gets a tree too
foreach gate [concat [dict get $core_sinks gate] [dict get $axi_sinks gate]] {
  lappend tree_nets [[[$gate getInst] findITerm GCLK] getNet]
}

# The trunk nets get their wide rule in the trunk's own routing stage, after the repair that follows the tree.
detailed_placement

clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# the input pins that a net drives
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The tree builder places some buffers over the candidate buffers, and legalization then pushes them to whichever side
# is nearer. At run T6b, eight leaf buffers of the candidate buffers' gated clocks landed on the east side with all
# their registers 35 to 40 um away on the west, and global route's detour round the macros gave 394 ps of clock slew
# at SS. Such a buffer is put beside the macro on its loads' side before legalization.
proc keep_off_macros {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend boxes [$inst getBBox]
    }
  }
  set step [[$block getTech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x < [$box xMin] - [[$inst getMaster] getWidth] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set loads [input_loads $net]
      if {![llength $loads]} continue
      lassign [centroid $loads] load_x load_y
      if {[microns $load_x] < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - [[$inst getMaster] getWidth] - $step}]
      } else {
        set x [expr {[$box xMax] + $step}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "clock buffers moved off the candidate buffers to their loads' side: $moved"
}
# The tree builder can leave a buffer far from the loads it drives: at run T8b, a buffer of the grid loader's gated
# clock stood 34 um south of its seven registers, which read 57 to 79 ps of clock slew at TT on global route. Every
# buffer of the built tree whose loads' centre lies more than 15 um away is moved there, then kept off the macros.
proc centre_clock_buffers {block limit} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads [input_loads $net]
    if {![llength $loads]} continue
    lassign [centroid $loads] x y
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($x - [ord::dbu_to_microns $inst_x]) + abs($y - [ord::dbu_to_microns $inst_y])}]
    if {$distance > $limit} {
      $inst setLocation [microns $x] [microns $y]
      incr moved
    }
  }
  puts "clock buffers moved to their loads' centre: $moved"
}
centre_clock_buffers $block 15.0
keep_off_macros $block

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_regions $block $geometry "tree as built"

source [file dirname [info script]]/top_clock_balance.tcl

report_clock_regions $block $geometry "after balancing"
report_clock_skew
write_db $::env(STAGE_OUT)
