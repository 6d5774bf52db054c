# planted fault: the die of a DEF with its width and height exchanged, the
# block's landscape outline in place of the portrait slot

lassign $argv def_file

set source [open $def_file]
set text [read $source]
close $source

set pattern {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;}
if {![regexp $pattern $text line left bottom right top]} {
  puts "no rectangular die area in $def_file"
  exit 1
}
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set turned "\nDIEAREA ( $left $bottom ) ( [expr {$left + $height}] [expr {$bottom + $width}] ) ;"
set start [string first $line $text]
set text [string replace $text $start [expr {$start + [string length $line] - 1}] $turned]

set target [open $def_file w]
puts -nonewline $target $text
close $target
puts "die of $def_file turned from $width x $height to $height x $width"
