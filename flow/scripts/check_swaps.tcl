# Every swap in an ECO log must keep the cell and change only its flavour, or the routed pins no longer match.
set file [open [lindex $argv 0]]
set lines [split [read $file] \n]
close $file
set swaps 0
set wrong {}
foreach line $lines {
  if {![regexp {^swap (\S+): (\S+) to (\S+)$} $line -> name old new]} continue
  incr swaps
  set pattern {_ASAP7_75t_(R|L|SL)$}
  if {[regsub $pattern $old {}] ne [regsub $pattern $new {}]} {
    lappend wrong "$name ($old to $new)"
  }
}
if {[llength $wrong]} {
  puts "check_swaps: [llength $wrong] of $swaps swaps change the cell: [join $wrong {, }]"
  exit 1
}
puts "check_swaps: $swaps swaps, every one a change of flavour"
