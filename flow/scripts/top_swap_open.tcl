source [file dirname [info script]]/top_open.tcl

# On the routed database only a cell's flavour may change. The resizer's threshold-voltage swap also sized input
# buffers up (BUFx2 to BUFx3, 48 of 84 swaps with SLVT barred and 22 of 86 with every flavour at run R7, which
# check_swaps stopped). Such a cell keeps its own size and takes the flavour that the resizer chose.
proc repair_setup_vt {args} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup {*}$args
  set pattern {_ASAP7_75t_(R|L|SL)$}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {![dict exists $masters $name]} continue
    set was [dict get $masters $name]
    if {[regsub $pattern $was {}] eq [regsub $pattern $now {}]} continue
    regexp $pattern $now flavour
    set master [[ord::get_db] findMaster "[regsub $pattern $was {}]$flavour"]
    if {$master eq "NULL"} {
      set master [[ord::get_db] findMaster $was]
    }
    $inst swapMaster $master
    incr resized
  }
  puts "swap stage: $resized resized cells kept at their size"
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
