# deliberate test bug: one pin of a DEF is mirrored to the opposite edge of
# the die, west to east

lassign $argv def_file pin

set source [open $def_file]
set lines [split [read $source] \n]
close $source

set die [lsearch -regexp -inline $lines {^DIEAREA }]
if {![regexp {\( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $die -> left right]} {
  puts "no die area in $def_file"
  exit 1
}

set index [lsearch -glob $lines "    - $pin + NET *"]
if {$index < 0} {
  puts "no pin $pin in $def_file"
  exit 1
}
set moved 0
for {incr index} {$index < [llength $lines] && !$moved} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*- } $line]} {
    break
  }
  if {[regexp {^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
    set mirrored [expr {$left + $right - $x}]
    lset lines $index "$head$mirrored $y$tail"
    set moved 1
  }
}
if {!$moved} {
  puts "pin $pin has no placement in $def_file"
  exit 1
}

set target [open $def_file w]
puts -nonewline $target [join $lines \n]
close $target
puts "pin $pin moved from x $x to x $mirrored"
