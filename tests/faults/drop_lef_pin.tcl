# deliberate test bug: one pin is dropped from an abstract LEF

lassign $argv lef_file pin

set source [open $lef_file]
set lines [split [read $source] \n]
close $source

set first [lsearch -exact $lines "  PIN $pin"]
set last [lsearch -exact $lines "  END $pin"]
if {$first < 0 || $last < $first} {
  puts "no pin $pin in $lef_file"
  exit 1
}
set lines [lreplace $lines $first $last]

set target [open $lef_file w]
puts -nonewline $target [join $lines \n]
close $target
puts "pin $pin dropped from $lef_file"
