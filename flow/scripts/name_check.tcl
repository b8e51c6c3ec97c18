# Verilog keeps nets and instances in one name space, so a net named like an instance makes the netlist unreadable
proc check_names {} {
  set block [ord::get_db_block]
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    error "[llength $shared] nets share their names with instances: [join [lrange $shared 0 9] {, }]"
  }
}
