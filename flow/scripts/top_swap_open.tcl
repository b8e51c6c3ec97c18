source [file dirname [info script]]/top_open.tcl

# On the routed database only a cell's flavour may change. With SLVT barred, the resizer's threshold-voltage swap
# sizes a cell up where its next flavour is barred (48 of 84 swaps at run R7, which check_swaps stopped), so this
# stage offers every flavour at once.
proc repair_setup_vt {args} {
  repair_timing -setup {*}$args
}

# The resizer takes a hold delay cell and a buffer of the same size for flavours of one cell: at run T12 it swapped
# two HB4xp67 cells for BUFx4, whose pins lie elsewhere. Delay cells are therefore kept as they are.
set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}

# constraints read again on the routed extraction, as in the ECO stage, so that the port budgets count from a
# register at the mean arrival on the routed wires
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
read_sdc $::env(TOP_SDC)
