read_db $::env(STAGE_IN)

# The patch's cells are its registers, named in the cone file, and its gates and delay cells, named eco_.
set registers {}
set file [open $::env(PATCH_IN)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "register"} {
    lappend registers [lindex $line 1]
  }
}
close $file
set xs {}
set ys {}
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {$name ni $registers && ![string match *eco_* $name]} continue
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  incr marked
}
puts "picture: $marked cells of the patch marked"

# The patch's corner of the spine, with wires hidden so that the cells show and the new ones in the highlight colour.
# The session needs the GUI (openroad -gui) for the highlight.
set margin 4000
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
  {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.03 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} $::env(IMAGE)
