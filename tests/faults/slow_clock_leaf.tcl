# deliberate test bug: the first leaf buffer of the clock tree in a DEF
# becomes a delay cell, which the clock-tree check must fail on, for
# insertion delay or skew

lassign $argv def_file
set slow_cell HB4xp67_ASAP7_75t_L

set source [open $def_file]
set target [open $def_file.fault w]
set swapped ""
while {[gets $source line] >= 0} {
  if {$swapped eq "" && [regexp {^(\s*- )(clkbuf_leaf_\S+) (BUF\S+)( .*)$} $line -> head name master tail]} {
    set line "$head$name $slow_cell$tail"
    set swapped "$name ($master)"
  }
  puts $target $line
}
close $source
close $target

if {$swapped eq ""} {
  puts "no leaf clock buffer in $def_file"
  exit 1
}
file rename -force $def_file.fault $def_file
puts "$swapped is now $slow_cell"
