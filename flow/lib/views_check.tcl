# each model group: mode, slow Liberty and its constraints, fast Liberty and its constraints
set model_groups [lassign $argv lef_file netlist_file]
if {[llength $model_groups] == 0 || [llength $model_groups] % 5 != 0} {
  error "usage: views_check.tcl LEF NETLIST {MODE SLOW_LIB SLOW_SDC FAST_LIB FAST_SDC}..."
}
source flow/$::env(DESIGN)/setup.tcl
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# bus declarations become one name a bit
proc expand {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# netlist ports
set design [expr {[info exists ::env(MASTER)] ? $::env(MASTER) : $::env(DESIGN)}]
set text [read_file $netlist_file]
set start [string first "module $design (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0 || ![regexp {\(([^;]*)\)\s*;(.*)} [string range $text $start $end] -> header netlist]} {
  error "$netlist_file: no module $design"
}
set listed [lsort [regexp -all -inline {[^\s,]+} $header]]
set ports {}
set declared {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$} $netlist] {
  lappend declared $name
  foreach bit [expand $name $msb $lsb] {
    dict set ports $bit $direction
  }
}
if {[lsort $declared] ne $listed} {
  error "$netlist_file: the port declarations differ from the module's port list"
}

# inputs that no cell reads have no arc to give
set connected {}
foreach {connection net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} $netlist] {
  dict set connected $net 1
}
set unread [lmap port [dict keys $ports] {
  expr {[dict get $ports $port] eq "input" && ![dict exists $connected $port] ? $port : [continue]}
}]
puts "netlist: $design, [dict size $ports] ports, [llength $unread] inputs unread ([join $unread {, }])"

# abstract: outline, pins with their layers and shapes, obstructions
set size {}
set macro {}
set pins {}
set obstructions {}
set section {}
unset -nocomplain foreign
foreach line [split [read_file $lef_file] \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  set keyword [lindex $words 0]
  switch -- $keyword {
    "" - "#" - VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - CLASS - PORT {}
    MACRO {
      set macro [lindex $words 1]
    }
    FOREIGN {
      set foreign [lindex $words 1]
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set pins $pin {use SIGNAL direction {} shapes {}}
    }
    DIRECTION - USE {
      dict set pins $pin [string tolower $keyword] [lindex $words 1]
    }
    OBS {
      set section obstruction
    }
    LAYER {
      set layer [lindex $words 1]
      if {$section eq "obstruction"} {
        lappend obstructions $layer
      }
    }
    RECT {
      if {$section eq "pin"} {
        dict with pins $pin {
          lappend shapes [list $layer {*}[lrange $words 1 4]]
        }
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section {}
      }
    }
    default {
      error "$lef_file: unexpected line '$line'"
    }
  }
}
if {$macro ne $design || [llength $size] != 2} {
  error "$lef_file: no macro $design with a size"
}

# the GDS structure that the abstract stands for carries the master's name
if {![info exists foreign] || $foreign ne $design} {
  error "$lef_file: macro $design stands for GDS structure [expr {[info exists foreign] ? $foreign : {(none)}}]"
}
lassign $size width height

# every signal pin is a port of the netlist, on one edge of the outline
set edges {}
set signal_pins {}
foreach pin [dict keys $pins] {
  dict with pins $pin {}
  if {$use in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $pin
  if {![dict exists $ports $pin]} {
    fail "lef: pin $pin is no port of the netlist"
    continue
  }
  set port_direction [string toupper [dict get $ports $pin]]
  if {$direction ne $port_direction} {
    fail "lef: pin $pin is $direction, the netlist's port $port_direction"
  }
  set sides {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    foreach {side touches} [list west [expr {$left == 0}] east [expr {$right == $width}] \
        south [expr {$bottom == 0}] north [expr {$top == $height}]] {
      if {$touches && $side ni $sides} {
        lappend sides $side
        dict incr edges "$side $layer"
      }
    }
  }
  if {[llength $sides] == 0} {
    fail "lef: pin $pin lies off the block's edges"
  }
}
foreach port [dict keys $ports] {
  if {$port ni $signal_pins} {
    fail "lef: port $port has no pin"
  }
}

# supply pins above the signal layers, and obstructions on the signal layers alone
set top_signal_layer [string range [lindex [split $signal_layers -] end] 1 end]
set signal_metals {}
for {set level 1} {$level <= $top_signal_layer} {incr level} {
  lappend signal_metals M$level
}
set supplies {}
foreach pin [dict keys $pins] {
  dict with pins $pin {}
  if {$use ni {POWER GROUND}} {
    continue
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  lappend supplies "$pin ($use) on [join $layers {, }]"
  foreach layer $layers {
    if {$layer in $signal_metals} {
      fail "lef: supply pin $pin has a shape on $layer"
    }
  }
}
if {[llength $supplies] < 2} {
  fail "lef: supply pins [join $supplies {, }], where a power and a ground pin are needed"
}
if {[lsort $obstructions] ne [lsort $signal_metals]} {
  fail "lef: obstructions on $obstructions, where $signal_metals are expected"
}
puts "lef: $width x $height um, [llength $signal_pins] signal pins, obstructions on [join $obstructions {, }]"
foreach edge [lsort [dict keys $edges]] {
  puts "  [format %-10s $edge] [dict get $edges $edge] pins"
}
puts "  supply pins: [join $supplies {; }]"

# Liberty as nested groups: each statement is a group's head, its end, a
# simple attribute or a complex one. Anything else fails the check.
proc read_liberty_cell {name} {
  set text [read_file $name]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text {} text
  set stack {}
  set cells {}
  set position 0
  while {[regexp -start $position -indices {\S} $text found]} {
    set position [lindex $found 0]
    if {[regexp -start $position -indices {\A(\w+)\s*\(([^)]*)\)\s*\{} $text all type argument]} {
      set type [string range $text {*}$type]
      set argument [string trim [string range $text {*}$argument] {" }]
      lappend stack [list $type $argument]
      if {$type eq "cell"} {
        set pins {}
      } elseif {$type eq "pin" && [lindex $stack end-1 0] in {cell bus}} {
        set pin $argument
        dict set pins $pin {direction {} clock false arcs {}}
      } elseif {$type eq "timing" && [lindex $stack end-1 0] eq "pin"} {
        set arc {related_pin {} timing_type combinational first_points {}}
      }
    } elseif {[regexp -start $position -indices {\A\}} $text all]} {
      set group [lindex $stack end 0]
      if {$group eq "cell"} {
        dict set cells [lindex $stack end 1] $pins
      } elseif {$group eq "timing" && [lindex $stack end-1 0] eq "pin"} {
        dict with pins $pin {
          lappend arcs $arc
        }
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp -start $position -indices {\A(\w+)\s*:\s*([^;{}]*);} $text all key value]} {
      set key [string range $text {*}$key]
      set value [string trim [string range $text {*}$value] {" }]
      set group [lindex $stack end 0]
      if {$group eq "pin" && $key in {direction clock}} {
        dict set pins $pin $key $value
      } elseif {$group eq "timing" && $key in {related_pin timing_type}} {
        dict set arc $key $value
      }
    } elseif {[regexp -start $position -indices {\A(\w+)\s*\(([^)]*)\)\s*;} $text all key value]} {
      set key [string range $text {*}$key]
      set group [lindex $stack end 0]
      if {$key eq "values" && $group in {cell_rise cell_fall rise_constraint fall_constraint} && [lindex $stack end-1 0] eq "timing"} {
        set first [lindex [split [string trim [string range $text {*}$value] {" }] {,"}] 0]
        dict set arc first_points [lsort -real -decreasing [concat [dict get $arc first_points] $first]]
      }
    } else {
      error "$name: statement not read at '[string range $text $position $position+40]'"
    }
    set position [expr {[lindex $all 1] + 1}]
  }
  if {[llength $stack] != 0} {
    error "$name: [llength $stack] groups left open"
  }
  return $cells
}

# clocks, constant ports and each port's clocks, as the model's session read them
proc read_constraints {name} {
  set clocks {}
  set constants {}
  set port_clocks {}
  set driven 0
  foreach line [split [read_file $name] \n] {
    if {[regexp {^set_driving_cell} $line]} {
      incr driven
    } elseif {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
      dict set clocks $port $clock
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
      lappend constants {*}$names
    } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $line -> clock names]} {
      foreach port $names {
        if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
          dict lappend port_clocks $port $clock
        }
      }
    }
  }
  if {$driven > 0} {
    fail "$name: the model was written with $driven driving cell lines, which add their delay to every arc"
  }
  list $clocks $constants $port_clocks
}

# every port with an arc or a constraint against its own clock, in each mode
foreach {mode slow_liberty slow_constraints fast_liberty fast_constraints} $model_groups {
  set corner_figures {}
  foreach {corner liberty constraints} [list SS $slow_liberty $slow_constraints FF $fast_liberty $fast_constraints] {
    set cells [read_liberty_cell $liberty]
    if {[dict keys $cells] ne [list $design]} {
      fail "$mode $corner: cells [dict keys $cells], where the model holds $design alone"
      continue
    }
    set cell_pins [dict get $cells $design]
    lassign [read_constraints $constraints] clocks constants port_clocks
    set timed 0
    set held {}
    foreach port [dict keys $ports] {
      if {![dict exists $cell_pins $port]} {
        fail "$mode $corner: port $port has no pin"
        continue
      }
      dict with cell_pins $port {}
      if {$direction ne [dict get $ports $port]} {
        fail "$mode $corner: pin $port is $direction, the netlist's port [dict get $ports $port]"
      }
      if {[dict exists $clocks $port]} {
        if {$clock ne "true"} {
          fail "$mode $corner: clock port $port is not a clock pin"
        }
        foreach arc $arcs {
          if {[dict get $arc timing_type] eq "minimum_period"} {
            dict set corner_figures "minimum period" $port $corner [lindex [dict get $arc first_points] 0]
          }
        }
        continue
      }
      if {$port in $constants} {
        lappend held $port
        continue
      }
      if {$port in $unread} {
        continue
      }
      if {![dict exists $port_clocks $port]} {
        fail "$mode $corner: port $port has no clock in the constraints"
        continue
      }
      set expected [dict get $port_clocks $port]
      set kinds [dict get {input {setup_rising hold_rising} output {rising_edge}} $direction]
      set found {}
      foreach arc $arcs {
        if {[dict get $arc related_pin] in $expected && [dict get $arc timing_type] in $kinds} {
          lappend found [dict get $arc timing_type]
          set delay [lindex [dict get $arc first_points] 0]
          if {$direction eq "output" && $delay ne ""} {
            if {![dict exists $corner_figures clock-to-output $port $corner]
                || $delay > [dict get $corner_figures clock-to-output $port $corner]} {
              dict set corner_figures clock-to-output $port $corner $delay
            }
          }
        }
      }
      if {[llength [lsort -unique $found]] == [llength $kinds]} {
        incr timed
      } else {
        fail "$mode $corner: port $port has [expr {[llength $found] > 0 ? [lsort -unique $found] : "no arc"}] against [join $expected {, }], where $kinds are expected"
      }
    }
    foreach pin [dict keys $cell_pins] {
      if {![dict exists $ports $pin]} {
        fail "$mode $corner: pin $pin is no port of the netlist"
      }
    }
    puts "$mode $corner: [dict size $cell_pins] pins, [dict size $clocks] clocks ([join [dict keys $clocks] {, }]),\
      $timed timed against their clocks, [llength $held] held constant ([join $held {, }])"
  }

  # The late clock-to-output at the tables' first point (least slew and
  # load) must be larger at the slow corner than at the fast one, and so must
  # each clock's minimum period, which is where a session with both corners
  # loaded gives the fast model a slow figure. Such a figure can come out a
  # little below the slow model's own, so the slow one must be 5% larger.
  set least_ratio 1.05
  foreach figure {clock-to-output {minimum period}} {
    set compared 0
    set larger 0
    set closest {}
    if {[dict exists $corner_figures $figure]} {
      dict for {name values} [dict get $corner_figures $figure] {
        if {![dict exists $values SS] || ![dict exists $values FF]} {
          fail "$mode: $figure of $name is missing at [expr {[dict exists $values SS] ? {FF} : {SS}}]"
          continue
        }
        incr compared
        set slow [dict get $values SS]
        set fast [dict get $values FF]
        if {$slow > $least_ratio * $fast} {
          incr larger
        } else {
          fail "$mode: $figure of $name is $slow ps at SS against $fast ps at FF"
        }
        if {$closest eq "" || $slow / $fast < [lindex $closest 0]} {
          set closest [list [expr {$slow / $fast}] $name $slow $fast]
        }
      }
    }
    if {$compared == 0} {
      fail "$mode: no $figure to compare"
      continue
    }
    lassign $closest ratio name slow fast
    puts [format "%s %s: 5%% larger at SS on %d of %d, closest at %s with %.1f ps against %.1f ps (%.2f times)" \
      $mode $figure $larger $compared $name $slow $fast $ratio]
  }
}

if {[llength $failures] > 0} {
  puts "[llength $failures] failures"
  puts "CHECK views FAIL"
  exit 1
}
puts "CHECK views PASS"
