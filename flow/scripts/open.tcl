set_thread_count $::env(THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# slow corner, three flavours, and the grid srams
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(STAGE_IN)

# OpenSTA only warns when a constraint names nothing, and such a constraint must stop the flow
utl::teeStringBegin
read_sdc $::env(PART_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $line]} {
    error "constraint matches nothing: $line"
  }
}

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# every endpoint must be constrained
proc require_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [utl::teeStringEnd]]
  if {$found ne ""} {
    error "timing setup is not clean"
  }
}
