# mode from sign-off, func for the flow
set mode func
set flow 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set flow 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set flow 0
}

# clk and axi_clk
if {$mode eq "shift"} {
  set period 10000
  set axi_period 10000
} else {
  set period 937.5
  set axi_period 1875
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate. The partition views are written at SS and FF
# without derates, so the general 5% covers them like any other cell.
foreach sram {fakeram7_64x256 fakeram_256x128} {
  set views [get_lib_cells -quiet */$sram]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# The flat run counts the same budgets from the mean clock arrival of every register, the partitions' included, which
# on run T9b's global route lay 46 ps later than the top's own mean. An input path that meets here by less than that
# fails there (T9d: grid_last to grid_ready, -13.3 ps flat). The flow therefore gives every input 50 ps less than its
# budget, so that repair leaves room for the flat run; sign-off's modes use the budgets as written.
set input_margin [expr {$flow ? 50 : 0}]

proc port_budget {pattern arrival budget} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    upvar 1 input_margin margin
    set_input_delay {*}$arrival -max [expr {$budget + $margin}] $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

# grid load, candidates and results
port_budget grid_* $core 483
port_budget cand_* $core 394
port_budget res_* $core 352

# axi4-lite
port_budget s_axi_* $axi 882
port_budget axi_rst_n $axi 882

# core reset, half a cycle outside
port_budget rst_n $core 469

# scan, timed in both modes
port_budget {scan_en scan_in* scan_out*} $core 469

# scan_en settles within one 10 ns shift cycle. The flow leaves it free but gives its paths ten core cycles, so that
# repair builds no 1 GHz tree for a static enable. The sign-off modes hold it by case analysis.
if {$flow} {
  set_multicycle_path 10 -setup -start -from [get_ports scan_en]
  set_multicycle_path 9 -hold -start -from [get_ports scan_en]
}
