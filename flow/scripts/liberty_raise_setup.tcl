# usage: tclsh liberty_raise_setup.tcl IN OUT PIN PS
# Writes IN to OUT with the setup constraint of one input pin raised by PS, for the model check's negative control.

lassign $argv source target pin amount

set file [open $source]
set lines [split [read $file] \n]
close $file

set inside 0
set setup 0
set raised 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $pin}]
    set setup 0
  } elseif {$inside && [regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set setup [expr {$type eq "setup_rising"}]
  } elseif {$inside && $setup && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value + $amount}] $tail]
    incr raised
  }
  lappend edited $line
}
if {$raised != 2} {
  error "$source: found $raised setup values of pin $pin, not a rise and a fall"
}

set file [open $target w]
puts -nonewline $file [join $edited \n]
close $file
puts "$pin setup raised by $amount ps in $target"
