# deliberate test bug: one scan pin (SI or SE) of the hundredth scan flop of
# a netlist is tied low, which cuts its chain

lassign $argv netlist_file pin
set position 100

set source [open $netlist_file]
set text [read $source]
close $source

set start 0
for {set count 0} {$count < $position} {incr count} {
  if {![regexp -start $start -indices {\n\s*SDF\w+\s+(\\\S+|\w+)\s*\(} $text found name]} {
    puts "fewer than $position scan flops in $netlist_file"
    exit 1
  }
  set start [lindex $found 1]
}
set end [string first ";" $text $start]
if {![regexp -start $start -indices "\\.$pin\\((\[^()\]*)\\)" $text found net] || [lindex $found 0] > $end} {
  puts "scan flop [string range $text {*}$name] has no pin $pin"
  exit 1
}
puts "$pin of scan flop [string range $text {*}$name], on net [string range $text {*}$net], is tied low"
set text [string replace $text {*}$net "1'b0"]

set target [open $netlist_file w]
puts -nonewline $target $text
close $target
