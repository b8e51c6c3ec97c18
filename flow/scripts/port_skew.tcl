# Port skew: sign-off holds the registers on port paths within 5% of the period of their mean, 46.9 ps at 0.9375 ns.
# The balance's own bound for them is 40 ps, and this stage reports them against it at SS on the extraction.
# Clock gates on port paths are left out, since their early clock is the gating check's own.
proc report_port_skew {label} {
  set bound 40.0
  set inputs [get_ports -filter "direction == input" *]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|axi_clk|rst_n|axi_rst_n|scan_.*)$}]
  set registers {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}] scan_*]
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set over 0
  foreach clock {clk axi_clk} {
    set times {}
    foreach name [dict keys $registers] {
      set pin [get_pins -quiet $name/CLK]
      if {$pin ne "" && [string match ICG* [get_property [get_cells $name] ref_name]]} continue
      if {$pin eq "" || $clock ni [lmap found [get_property $pin clocks] {get_full_name $found}]} continue
      lappend times [get_property $pin arrival_max_rise]
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
    if {$worst > $bound} {
      incr over
    }
    puts [format "port skew %s %s: %d registers, mean %.1f ps, farthest %.1f ps from it (bound %.0f ps)" \
      $label $clock [llength $times] $mean $worst $bound]
  }
  return $over
}
