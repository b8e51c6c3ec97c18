source [file dirname [info script]]/open.tcl

# Outline, fixed at RTL freeze. Synthesis gives 1,379 um2 of standard cells. Allowances: scan flops 95 (1,296 flops,
# DFFHQNx1 to SDFHx1), hold buffers at the sram inputs 201 (4 x 138 inputs x 5 BUFx2), taps 58, clock tree 15 and
# repair growth of 5% on the logic, 69, for 1,817 um2. At 56% that needs 3,245 um2 beside the four sram footprints
# (4 x 16.72 x 84.0 = 5,618), 8,863 um2 of core, a square of 94.1 um. The fixed widths set the core width instead:
# four srams, two pin-edge channels of 12 um and a spine-edge strip of 7 um give 97.9 um, so the height is 90.45 um
# (84 um of sram and a band above it) for the same area.
set core_width 97.902
set core_height 90.45

set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# synthesis buffers go, repair places its own
remove_buffers

write_db $::env(STAGE_OUT)
