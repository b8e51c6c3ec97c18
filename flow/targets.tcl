set level $::env(TARGETS_LEVEL)
set report [open $::env(TARGETS_REPORT) w]
set failures 0

proc line {text} {
  global report
  puts $report $text
  flush $report
  puts $text
}

# A check that cannot run reports FAIL with the reason instead of stopping the script. Lines after the result are
# indented, so that only results start at the margin.
proc check {name body} {
  global failures level
  if {[catch {uplevel #0 $body} outcome]} {
    set outcome [list 0 "cannot run: $outcome"]
  }
  lassign $outcome ok figure details
  line [format "%-4s %-8s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $name $figure]
  foreach detail $details {
    line "     $detail"
  }
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures report
  close $report
  exit [expr {$failures ? 1 : 0}]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc fill_or_decap {master} {
  return [expr {[$master isFiller] || [regexp {^(FILL|DECAP)} [$master getName]]}]
}

proc by_level {first second} {
  return [expr {[$first getRoutingLevel] - [$second getRoutingLevel]}]
}

proc slvt_share {block limit} {
  set total 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [fill_or_decap $master]} continue
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  if {!$total} {
    error "no standard cells in the database"
  }
  set share [percent [dict get $flavours SL] $total]
  list [expr {$share <= $limit}] \
    [format "%.1f%% (%d of %d cells, with %d LVT and %d RVT), at most %s%%" \
      $share [dict get $flavours SL] $total [dict get $flavours L] [dict get $flavours R] $limit] \
    [list "rule: SLVT cells end in _ASAP7_75t_SL, taps are counted, fill, decap and macros are not"]
}

# Every signal shape is read back from the net's wire, vias included, so that a via stack reaching a supply layer
# is caught as well as a segment. Special wiring on a signal net counts as signal wiring.
proc signal_layers {block limit} {
  set ceiling_layer [[$block getTech] findLayer $limit]
  if {$ceiling_layer eq "NULL" || [$ceiling_layer getRoutingLevel] == 0} {
    error "$limit is not a routing layer"
  }
  set ceiling [$ceiling_layer getRoutingLevel]

  set signal [dict create]
  set supply [dict create]
  set routed 0
  set decoder [odb::dbWireDecoder]
  set shape_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
    $::odb::dbWireDecoder_RECT]
  foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr $kind [$box getTechLayer]
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr $kind [$via getBottomLayer]
        dict incr $kind [$via getTopLayer]
      }
    }

    set wire [$net getWire]
    if {$kind eq "supply" || $wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict incr signal [$via getBottomLayer]
        dict incr signal [$via getTopLayer]
      } elseif {$opcode in $shape_codes} {
        dict incr signal [$decoder getLayer]
      }
    }
  }

  set used {}
  set above {}
  foreach layer [lsort -command by_level [dict keys $signal]] {
    lappend used "[$layer getName] [dict get $signal $layer]"
    if {[$layer getRoutingLevel] > $ceiling} {
      lappend above [$layer getName]
    }
  }
  set supply_layers [lmap layer [lsort -command by_level [dict keys $supply]] {$layer getName}]
  set details [list \
    "signal shapes by layer: [expr {[llength $used] ? [join $used {, }] : {none}}]" \
    "supply wiring on [expr {[llength $supply_layers] ? [join $supply_layers {, }] : {no layer}}]"]
  if {!$routed} {
    return [list 0 "no signal net is routed, so no layer can be checked (limit $limit)" $details]
  }
  if {[llength $above]} {
    return [list 0 "$routed signal nets routed, shapes above $limit on [join $above {, }]" $details]
  }
  list 1 "$routed signal nets routed, every signal shape on $limit or below" $details
}

# workload log of the testbench
if {$level eq "bench"} {
  set log $::env(TARGETS_LOG)
  line "bench log $log"

  check latency {
    set source [open $log]
    set text [read $source]
    close $source

    set latency [dict create]
    set delay [dict create]
    set figure ""
    set verdict ""
    foreach text_line [split $text \n] {
      if {[string match bank* $text_line]} {
        if {![regexp {^bank +(\d+): result delay (\d+) cycles after the empty candidate, port latency \d+,\
                  LATENCY (\d+)$} \
                $text_line -> bank bank_delay bank_latency]} {
          error "unparsed line '$text_line'"
        }
        set bank [scan $bank %d]
        if {$bank > 15 || [dict exists $latency $bank]} {
          error "bank $bank out of range or listed twice"
        }
        dict set latency $bank [scan $bank_latency %d]
        dict set delay $bank [scan $bank_delay %d]
      } elseif {[string match "FIGURE bank_latency_max*" $text_line]} {
        if {![regexp {^FIGURE bank_latency_max (\d+)$} $text_line -> figure]} {
          error "unparsed line '$text_line'"
        }
      } else {
        regexp {^BENCH (\S+)} $text_line -> verdict
      }
    }
    if {[dict size $latency] != 16} {
      error "[dict size $latency] of 16 bank lines in the log"
    }
    if {$figure eq ""} {
      error "no bank_latency_max figure in the log"
    }
    if {$verdict eq ""} {
      error "no BENCH verdict in the log, so the run did not finish"
    }

    set partitions {u_part_nw u_part_sw u_part_ne u_part_se}
    set table [list [format "%4s  %-9s  %7s  %12s" bank partition LATENCY "result delay"]]
    for {set bank 0} {$bank < 16} {incr bank} {
      lappend table [format "%4d  %-9s  %7d  %12d" $bank [lindex $partitions [expr {$bank / 4}]] \
        [dict get $latency $bank] [dict get $delay $bank]]
    }
    lappend table "rule: every bank at most $::env(TARGETS_LATENCY_MAX) cycles, LATENCY and result delay equal\
at all 16 banks, bank_latency_max equal to the table's highest, bench passed"

    set latencies [lsort -integer -unique [dict values $latency]]
    set delays [lsort -integer -unique [dict values $delay]]
    set highest [lindex $latencies end]
    set ok [expr {$highest <= $::env(TARGETS_LATENCY_MAX) && [llength $latencies] == 1 && [llength $delays] == 1
                  && $figure == $highest && $verdict eq "PASS"}]
    list $ok [format "LATENCY %s, result delay %s cycles, bank_latency_max %s, bench %s, at most %s cycles" \
      [join $latencies {, }] [join $delays {, }] $figure $verdict $::env(TARGETS_LATENCY_MAX)] $table
  }
  finish
}

# one level's database
set database $::env(TARGETS_DB)
line "$level database $database"
if {![file exists $database]} {
  check database {
    list 0 "$database does not exist"
  }
  finish
}
if {[catch {read_db $database} message]} {
  check database {
    list 0 "cannot be read ($message), the session log has the reason"
  }
  finish
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  check database {
    list 0 "holds block [$block getName]"
  }
  finish
}

if {$level eq "tci_part"} {
  check utilization {
    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
      } elseif {![fill_or_decap $master]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set free_area [expr {$core_area - $sram_area}]
    set limit $::env(TARGETS_UTILIZATION_MIN)
    set utilization [percent $cell_area $free_area]
    list [expr {$utilization >= $limit}] \
      [format "%.1f%%, %.1f um2 of cells over %.1f um2 (core %.1f um2 less %.1f um2 of SRAM), at least %s%%" \
        $utilization $cell_area $free_area $core_area $sram_area $limit] \
      [list "rule: logic, scan, clock tree, repair buffers and taps count as cells, fill and decap do not,\
and the figure must reach $limit% because the outline is sized for it"]
  }
}

if {$level eq "tci_top"} {
  check channels {
    foreach corner {nw sw ne se} {
      set inst [$block findInst u_part_$corner]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tci_part"} {
        error "no tci_part instance u_part_$corner"
      }
      set $corner [$inst getBBox]
    }
    set west [um [expr {[$nw yMin] - [$sw yMax]}]]
    set east [um [expr {[$ne yMin] - [$se yMax]}]]
    set spine [um [expr {min([$ne xMin], [$se xMin]) - max([$nw xMax], [$sw xMax])}]]
    set limit $::env(TARGETS_CHANNEL_MAX)
    list [expr {$west >= 0 && $east >= 0 && $west <= $limit && $east <= $limit}] \
      [format "west %.3f um (u_part_nw over u_part_sw), east %.3f um (u_part_ne over u_part_se), at most %s um" \
        $west $east $limit] \
      [list [format "spine %.3f um between the columns, which holds rows and is not a plain channel" $spine]]
  }
}

check slvt {
  slvt_share $block $::env(TARGETS_SLVT_MAX)
}

# The flow's own threshold-voltage budget at the 1.067 GHz grade, well under the specification's limit
proc vt_budget {block lvt_max slvt_max} {
  set total 0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [fill_or_decap $master]} continue
    incr total
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  if {!$total} {
    error "no standard cells in the database"
  }
  set lvt [percent [dict get $flavours L] $total]
  set slvt [percent [dict get $flavours SL] $total]
  list [expr {$lvt <= $lvt_max && $slvt <= $slvt_max}] \
    [format "LVT %.1f%%, SLVT %.1f%% of %d cells, at most %s%% and %s%%" $lvt $slvt $total $lvt_max $slvt_max] \
    [list "rule: the flow's budget, counted as for the SLVT share"]
}

check vt_budget {
  vt_budget $block $::env(TARGETS_LVT_BUDGET) $::env(TARGETS_SLVT_BUDGET)
}

check layers {
  signal_layers $block $::env(TARGETS_LAYER_MAX)
}

finish
