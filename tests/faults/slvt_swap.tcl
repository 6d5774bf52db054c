# deliberate test bug: every second LVT cell of a DEF becomes its SLVT twin,
# which takes SLVT far past its share

lassign $argv def_file

set source [open $def_file]
set target [open $def_file.fault w]
set in_components 0
set seen 0
set swapped 0
while {[gets $source line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_L( .*)$} $line -> head cell tail]
            && ![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    if {[incr seen] % 2 == 0} {
      set line "$head${cell}_ASAP7_75t_SL$tail"
      incr swapped
    }
  }
  puts $target $line
}
close $source
close $target

if {$swapped == 0} {
  puts "no LVT cell in $def_file"
  exit 1
}
file rename -force $def_file.fault $def_file
puts "$swapped of $seen LVT cells are now SLVT"
