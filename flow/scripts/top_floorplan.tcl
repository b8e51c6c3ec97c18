source [file dirname [info script]]/top_open.tcl

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set db [ord::get_db]
set block [ord::get_db_block]
set site 0.054
set row 0.27

# partitions and candidate buffers, by master
set partitions [dict create]
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tci_part"} {
    if {![regexp {_(nw|sw|ne|se)$} [$inst getName] -> corner]} {
      error "partition [$inst getName] has no compass suffix"
    }
    dict set partitions $corner $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend buffers $inst
  }
}
if {[dict size $partitions] != 4 || [llength $buffers] != 2} {
  error "expected four partitions and two candidate buffers, found [dict size $partitions] and [llength $buffers]"
}
set part_master [$db findMaster tci_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set buffer_master [$db findMaster fakeram7_64x256]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# The spine is at least the two candidate buffers side by side with their halos, a channel between their facing
# pin edges for the pins' escape and hold buffers, and a pin-access gap with a keep-out at each partition edge,
# where the north partitions' grid-write pins stand beside the buffers.
set keep_out 1.08
set pin_channel 8.64
set pin_gap 2.16
set narrowest [expr {2 * ($buffer_width + 2 * $keep_out) + $pin_channel + 2 * ($keep_out + $pin_gap)}]

# It widens to hold the top's cells at 60% of its free area. Allowances on the synthesized cells: the scan flop swap,
# five BUFx2 of hold repair at every buffer input, and 15% of repair growth on the logic.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [master_area [$master getName]]}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set buffer_inputs 0
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr buffer_inputs
  }
}
set hold [expr {2 * $buffer_inputs * 5 * [master_area BUFx2_ASAP7_75t_R]}]
set growth [expr {0.15 * $cell_area}]
set placed_area [expr {$cell_area + $scan + $hold + $growth}]
set utilization 0.60

set channel 2.16
set core_height_estimate [expr {2 * $part_height + $channel}]
set buffer_footprint [expr {2 * ($buffer_width + 2 * $keep_out) * ($buffer_height + 2 * $keep_out)}]
set needed [expr {($placed_area / $utilization + $buffer_footprint) / $core_height_estimate + 2 * $keep_out}]
set spine [expr {ceil(max($narrowest, $needed) / $site) * $site}]
puts [format "cells %.0f um2, scan %.0f, hold %.0f, growth %.0f: %.0f um2 placed, spine %.3f um (at least %.3f)" \
  $cell_area $scan $hold $growth $placed_area $spine $narrowest]

# Partitions sit on the M4 and M6 track grid (0.192 um in y) and on the site grid, so their pins meet the top's
# tracks. The plain channel between a column's two partitions holds no cells.
set margin 1.08
set track 0.192
set west $margin
set east [expr {$margin + $part_width + $spine}]
set south [expr {ceil($margin / $track) * $track}]
set north [expr {ceil(($south + $part_height + $channel) / $track) * $track}]
set core_width [expr {2 * $part_width + $spine}]
set core_height [expr {ceil(($north + $part_height - $margin) / $row) * $row}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, spine %.3f um, partition %.3f x %.3f um" \
  $die_width $die_height $spine $part_width $part_height]

# synthesis buffers go, repair places its own
remove_buffers
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# West column R0, east column mirrored, so every partition's pin edge faces the spine.
set places [dict create \
  nw [list $west $north R0] sw [list $west $south R0] \
  ne [list $east $north MY] se [list $east $south MY]]
dict for {corner inst} $partitions {
  lassign [dict get $places $corner] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Candidate buffers side by side across the north end of the spine, north of every partition's crossbar pins, so
# the request and response buses of all four partitions meet in one region below them. The west buffer is mirrored,
# so the two pin edges face each other across the pin channel, and the read data leaves southwards from the centre.
set spine_x0 [expr {$margin + $part_width}]
set spine_x1 [expr {$spine_x0 + $spine}]
set centre [expr {($spine_x0 + $spine_x1) / 2}]
set buffer_y [expr {floor(($margin + $core_height - $keep_out - $buffer_height) / $row) * $row}]
set west_x [expr {floor(($centre - $pin_channel / 2 - $buffer_width) / $site) * $site}]
set east_x [expr {ceil(($centre + $pin_channel / 2) / $site) * $site}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers] \
  x [list $west_x $east_x] orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

foreach inst [concat [dict values $partitions] $buffers] {
  set box [$inst getBBox]
  puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Rows stay only in the spine, so the channels between partitions stay plain.
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
set low [ord::microns_to_dbu $spine_x0]
set high [ord::microns_to_dbu $spine_x1]
foreach core_row [$block getRows] {
  set box [$core_row getBBox]
  if {[$box xMax] <= $low || [$box xMin] >= $high} {
    odb::dbRow_destroy $core_row
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

# routing layers, kept in the database for placement's congestion estimate
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $::env(STAGE_OUT)
