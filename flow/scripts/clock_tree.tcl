source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]

# The tree builder would put the srams on a macro tree of their own, clocked well apart from the registers. Their
# clock pins are taken off the net here and fed from the trunk once the register tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  [$inst findITerm clk] disconnect
  lappend srams $inst
}

# Small leaf clusters of strong buffers keep the clock pins' slew under 60 ps at TT. With BUFx4 leaves and the
# default clusters, 16 weight-table flops reached 76 ps (run P2).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets

# The trunk is the net that the root buffer drives. Each sram gets a buffer of its own on it, beside its clock pin,
# so that it is clocked ahead of the registers that feed it. The lead covers the 50 ps hold at the sram inputs,
# and the sram read gains the same time.
set port_net [[$block findBTerm clk] getNet]
set trunk ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$trunk eq ""} {
  error "no root buffer on the clk port"
}

set driver_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set name [string map {/ _} [$sram getName]]_clock
  set driver [odb::dbInst_create $block $driver_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation $x [expr {$y + 540}]
  $driver setPlacementStatus PLACED
}
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

write_db $::env(STAGE_OUT)
