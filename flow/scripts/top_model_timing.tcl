sta::set_thread_count $::env(THREADS)
suppress_msg 1212

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
foreach file [list $::env(MODEL) $::env(MODEL_REFERENCE) $::env(MODEL_SDC)] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# the driver cell of the constraints, and the model
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
read_liberty $::env(MODEL)
set model [get_lib_cells -quiet */tci_top]
if {[llength $model] != 1} {
  error "$::env(MODEL) holds no cell tci_top"
}

# A wrapper whose ports carry the names of the model's pins, so that the top's constraints apply as they stand.
set wrapper [file rootname $::env(MODEL_REPORT)]_wrapper.v
set names {}
set declarations {}
set connections {}
set ports [$model liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  set direction [sta::liberty_port_direction $port]
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] all bit
      lappend bits $bit
    }
    $members finish
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish
set file [open $wrapper w]
puts $file "module tci_top_model ("
puts $file "  [join $names {, }]"
puts $file ");"
puts $file [join $declarations \n]
puts $file "  tci_top u_model ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design tci_top_model

# The SDC is read with ideal clocks, so that at_mean_arrival does not take the model's clock pins for registers, and
# the clocks are then propagated to the model's pins from the ports, as in the top.
set ::SIGNOFF_MODE $mode
sta::redirect_string_begin
read_sdc $::env(MODEL_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {^Warning} $line]} {
    error "read_sdc $::env(MODEL_SDC): $line"
  }
}
set_propagated_clock [all_clocks]

# The port budgets count from the clock arrival at a reference register, late for setup and early for hold, and the
# model holds no register. The arrivals are taken from the flat run's report, so that both analyses count from the
# same register and the same time. Each path's slack is moved by the arrival of the clock of the port's delay,
# because a port path can be launched or captured in the other clock.
set file [open $::env(MODEL_REFERENCE)]
foreach line [split [read $file] \n] {
  if {[regexp {^  reference +(\S+) +(-?\d+\.\d) +(-?\d+\.\d) +(\S+)$} $line -> clock early late register]} {
    if {[info exists model_reference($clock)]} {
      error "$::env(MODEL_REFERENCE) gives two reference registers for $clock"
    }
    set model_reference($clock) [list $register $early $late]
  }
}
close $file
foreach clock {clk axi_clk} {
  if {![info exists model_reference($clock)]} {
    error "$::env(MODEL_REFERENCE) gives no reference arrival for $clock"
  }
}

proc reference_correction {direction check end} {
  set clock [get_property $end [expr {$direction eq "in" ? "startpoint_clock" : "endpoint_clock"}]]
  lassign $::model_reference([get_name $clock]) register early late
  set arrival [expr {$check eq "max" ? $late : $early}]
  set later [expr {$direction eq "in" && $check eq "min" || $direction eq "out" && $check eq "max"}]
  return [expr {$later ? $arrival : -$arrival}]
}

set checks [expr {$corner eq "ff" ? {min} : {max min}}]
source [file join [file dirname [info script]] port_groups.tcl]
report_port_groups $::env(MODEL_REPORT) "Top ports, model, $mode mode, [string toupper $corner] corner (ps)" $checks \
  reference_correction
set out [open $::env(MODEL_REPORT) a]
foreach clock {clk axi_clk} {
  lassign $model_reference($clock) register early late
  puts $out [format "  reference %-8s %9.1f %9.1f  %s" $clock $early $late $register]
}
close $out
puts "model $mode $corner: [file tail $::env(MODEL)] timed into $::env(MODEL_REPORT)"
