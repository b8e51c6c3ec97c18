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

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 937.5
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the grid srams have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 480

# bank requests and responses
set requests [get_ports {req_valid* req_addr* req_cell*}]
set_input_delay {*}$outside -max $budget $requests
set_input_delay {*}$outside -min 0 $requests
set responses [get_ports {rsp_valid* rsp_cost* rsp_block*}]
set_output_delay {*}$outside -max $budget $responses
set_output_delay {*}$outside -min 0 $responses

# grid write and weight table
set writes [get_ports {gw_* cfg_*}]
set_input_delay {*}$outside -max $budget $writes
set_input_delay {*}$outside -min 0 $writes

# reset from the top's tree
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan, timed in both modes
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en settles within one 10 ns shift cycle. The flow leaves it free but gives its paths ten core cycles, as the
# top's flow does, so that repair builds no 1.067 GHz tree for a static enable: in the trial placement at 0.9375 ns its
# paths to the clock gates' test enables were the partition's worst after the clock tree (-2.7 ps). The sign-off
# modes hold it by case analysis, and the partition's timing views are written without this exception.
if {$flow} {
  set_multicycle_path 10 -setup -start -from [get_ports scan_en]
  set_multicycle_path 9 -hold -start -from [get_ports scan_en]
}
