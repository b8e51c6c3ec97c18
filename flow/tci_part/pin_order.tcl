# partition pins along the spine edge, south to north; each entry is a port and its bits in order
set pin_groups {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend pin_groups \
    [list req_valid $bank $bank] \
    [list req_addr [expr {8 * $bank}] [expr {8 * $bank + 7}]] \
    [list req_cell [expr {3 * $bank}] [expr {3 * $bank + 2}]] \
    [list rsp_valid $bank $bank] \
    [list rsp_block $bank $bank] \
    [list rsp_cost [expr {24 * $bank}] [expr {24 * $bank + 23}]]
}
lappend pin_groups {clk} {rst_n} \
  {cfg_valid} {cfg_addr 0 2} {cfg_data 0 31} \
  {gw_valid} {gw_bank 0 1} {gw_addr 0 7} {gw_data 0 127} \
  {scan_en} {scan_in 0 7} {scan_out 0 7}

set pin_order {}
foreach group $pin_groups {
  lassign $group port first last
  if {$first eq ""} {
    lappend pin_order $port
    continue
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend pin_order "$port\[$bit\]"
  }
}
