# Threshold-voltage budget of both levels at the 1.067 GHz grade. Synthesis maps to RVT. Setup repair then spends
# LVT first: it runs with SLVT barred, and only the endpoints that LVT, sizing and buffering leave short are
# repaired again with SLVT allowed. Each stage reports the shares, and the targets check holds the final ones to the
# budget, well under the specification's 32% for SLVT.
set ::base_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set ::vt_budget {LVT 30.0 SLVT 8.0}

proc repair_setup_vt {args} {
  set_dont_use [concat $::base_dont_use {*_ASAP7_75t_SL}]
  repair_timing -setup {*}$args
  unset_dont_use {*_ASAP7_75t_SL}
  set_dont_use $::base_dont_use
  repair_timing -setup {*}$args
}

# standard cells by flavour, taps counted and fill and decaps not, as the targets check counts them
proc vt_shares {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(FILL|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc report_vt {label} {
  set counts [vt_shares]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "vt %s: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% (budget LVT %.0f%%, SLVT %.0f%%)" $label $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}] [dict get $::vt_budget LVT] [dict get $::vt_budget SLVT]]
}
