source [file dirname [info script]]/open.tcl

# Outline, fixed at RTL freeze from the first routed pass. It placed 1,733 um2 of standard cells, with scan, clock
# tree, hold and repair buffers and taps. The weight words moved into the cell-select stage add 128 flops, 42 um2,
# for 1,775 um2. At 56% that needs 3,170 um2 beside the four sram footprints (4 x 16.72 x 84.0 = 5,618), 8,788 um2
# of core, a square of 93.7 um. The fixed widths set the core width instead: four srams, two pin-edge channels of
# 12 um and a spine-edge strip of 7 um give 97.902 um, so the height is 89.76 um, taken down to whole rows.
set core_width 97.902
set core_height 89.64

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
