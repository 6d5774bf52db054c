lassign $argv netlist_file chains_file func_constraints shift_constraints output_file
source flow/$::env(DESIGN)/setup.tcl
set design $::env(DESIGN)

proc read_file {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc unescape {name} {
  string map {\\ {}} [string trim $name]
}

proc repeater {master} {
  regexp {^(INV|CKINV|BUF|HB)} $master
}

proc inverting {master} {
  regexp {^(INV|CKINV)} $master
}

# Only the outputs of cells that a chain, its clock or its enable passes
# are needed: repeaters, clock gates and the scan flops themselves.
proc output_pin {master} {
  if {[repeater $master]} {
    return Y
  }
  if {[string match ICG* $master]} {
    return GCLK
  }
  if {[string match SDF* $master]} {
    return QN
  }
  return ""
}

# netlist: master of each instance, net of each pin, driver and loads of each net
set masters {}
set pin_nets {}
set drivers {}
set loads {}
foreach statement [split [read_file $netlist_file] ";"] {
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master instance body]} {
    continue
  }
  if {$master eq "module"} {
    continue
  }
  set instance [unescape $instance]
  dict set masters $instance $master
  set output [output_pin $master]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [unescape $net]
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    dict set pin_nets $instance $pin $net
    if {$pin eq $output} {
      dict set drivers $net [list $instance $pin]
    } else {
      dict lappend loads $net [list $instance $pin]
    }
  }
}
# spare flops stand outside the chains
set scan_flops [lmap {instance master} $masters {
  expr {[string match SDF* $master] && ![string match ${spare_prefix}* $instance] ? $instance : [continue]}
}]
puts "netlist: $netlist_file, [dict size $masters] instances, [llength $scan_flops] scan flops"
if {[llength $scan_flops] == 0} {
  error "$netlist_file: no scan flops"
}

proc net_of {instance pin} {
  if {![dict exists $::pin_nets $instance $pin]} {
    error "$instance has no net on $pin"
  }
  dict get $::pin_nets $instance $pin
}

# From a net through repeaters to every scan input and chain output that it
# reaches, each with the inversions on the way.
proc scan_successors {net chain} {
  global loads masters
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "scan_out\[$chain\]"} {
      lappend found [list port $inversions]
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load instance pin
      set master [dict get $masters $instance]
      if {$pin eq "SI"} {
        lappend found [list $instance $inversions]
      } elseif {$pin eq "A" && [repeater $master]} {
        set next [net_of $instance Y]
        if {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue [list $next [expr {$inversions + [inverting $master]}]]
        }
      }
    }
  }
  return $found
}

# From a pin back through repeaters, and through clock gates where asked, to a
# port, with the inversions on the way.
proc trace_back {instance pin through_gates} {
  global drivers masters
  set net [net_of $instance $pin]
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {![dict exists $drivers $net]} {
      return [list $net $inversions]
    }
    lassign [dict get $drivers $net] driver
    set master [dict get $masters $driver]
    if {[repeater $master]} {
      incr inversions [inverting $master]
      set net [net_of $driver A]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [net_of $driver CLK]
    } else {
      return [list "$master $driver" $inversions]
    }
  }
  return [list "a loop" $inversions]
}

# the layout's chain listing, one flop a line in shift order
set listed_clocks {}
set listed_flops {}
foreach line [split [read_file $chains_file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\w+) (\d+) (\S+)$} $line -> chain clock position instance]} {
    error "$chains_file: unreadable line '$line'"
  }
  set due [expr {[dict exists $listed_flops $chain] ? [llength [dict get $listed_flops $chain]] : 0}]
  if {$position != $due} {
    error "$chains_file: chain $chain lists position $position where $due is due"
  }
  dict set listed_clocks $chain $clock
  dict lappend listed_flops $chain [unescape $instance]
}
set chain_count [expr {$scan_chains_core + $scan_chains_config}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $listed_flops $chain]} {
    error "$chains_file: chain $chain is not listed"
  }
}
if {[dict size $listed_flops] != $chain_count} {
  error "$chains_file: [dict size $listed_flops] chains listed, where the setup asks for $chain_count"
}

# Each chain is traced from its scan input. A link is the path from one scan
# input or flop output to the next scan input, or to the chain's output.
set failures 0
set chains {}
set in_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [dict get $listed_clocks $chain]
  set flops {}
  set links {}
  set net "scan_in\[$chain\]"
  while {1} {
    set successors [scan_successors $net $chain]
    if {[llength $successors] != 1} {
      error "chain $chain: [llength $successors] scan inputs or outputs reached from $net, where one is expected"
    }
    lassign [lindex $successors 0] next inversions
    lappend links $inversions
    if {$next eq "port"} {
      break
    }
    if {$next in $flops} {
      error "chain $chain: $next is reached twice"
    }
    lappend flops $next
    set net [net_of $next QN]
  }

  # the traced order against the listing
  set expected [dict get $listed_flops $chain]
  if {$flops ne $expected} {
    for {set position 0} {[lindex $flops $position] eq [lindex $expected $position]} {incr position} {}
    puts "chain $chain: the netlist has [lindex $flops $position] at position $position, the listing\
      [lindex $expected $position], of [llength $expected] listed and [llength $flops] traced"
    incr failures
  }

  # every flop on the chain's clock, and enabled by scan_en without inversion
  foreach flop $flops {
    lassign [trace_back $flop CLK 1] root
    if {$root ne $clock} {
      puts "chain $chain: $flop is clocked from $root, listed on $clock"
      incr failures
    }
    lassign [trace_back $flop SE 0] root inversions
    if {$root ne "scan_en" || $inversions % 2 != 0} {
      puts "chain $chain: the scan enable of $flop comes from $root with $inversions inversions"
      incr failures
    }
  }
  incr in_chains [llength $flops]
  dict set chains $chain [list $clock $flops $links]
  puts [format "chain %2d  %-8s  %4d flops" $chain $clock [llength $flops]]
}
if {$in_chains != [llength $scan_flops]} {
  puts "$in_chains flops are on the chains, of [llength $scan_flops] scan flops in the netlist"
  incr failures
}
if {$failures > 0} {
  error "$failures faults between the netlist and the chain listing"
}

# the test pins in each mode, from the case analysis of the constraints
proc case_values {name ports} {
  set values {}
  foreach {- value port} [regexp -all -inline -line {^\s*set_case_analysis\s+(\d)\s+\[get_ports\s+(\w+)\]} [read_file $name]] {
    dict set values $port $value
  }
  foreach port $ports {
    if {![dict exists $values $port]} {
      error "$name: no case analysis on $port"
    }
  }
  return $values
}

# The tester holds scan_en high while the chains shift and low for capture,
# so the shift constraints time it instead of holding it.
set func_values [case_values $func_constraints {test_mode scan_en}]
set shift_values [case_values $shift_constraints {test_mode}]
if {[dict exists $shift_values scan_en]} {
  error "$shift_constraints: scan_en is held, so its switching is not timed"
}
set mode_values [list \
  func [list [dict get $func_values test_mode] [dict get $func_values scan_en]] \
  capture [list [dict get $shift_values test_mode] 0] \
  shift [list [dict get $shift_values test_mode] 1]]

# shift periods, in the constraints' unit of ps
set periods {}
foreach {- period port} [regexp -all -inline -line {^\s*create_clock\s.*-period\s+(\S+)\s+\[get_ports\s+(\w+)\]} [read_file $shift_constraints]] {
  dict set periods $port $period
}
foreach clock [lsort -unique [lmap {chain entry} $chains { lindex $entry 0 }]] {
  if {![dict exists $periods $clock]} {
    error "$shift_constraints: no clock on $clock"
  }
}

# A stage's value is the value that its flop holds, which is its register's
# value in the RTL. Every flop drives the next stage from QN, so a value
# is inverted once at each later stage, and once more by each inverter on
# the way.
set output [open $output_file.new w]
puts $output "# generated by 'make views' from the final netlist and the chain listing of the layout, and copied to views/ by 'make views-commit'"
puts $output "design $design"
puts $output ""
puts $output "# mode test_mode scan_en"
dict for {mode values} $mode_values {
  puts $output "mode $mode [join $values { }]"
}
puts $output ""
puts $output "# scan cell: scan input, scan enable (active high), output (inverting), clock edge"
foreach master [lsort -unique [lmap flop $scan_flops { dict get $masters $flop }]] {
  puts $output "cell $master SI SE QN rise"
}
puts $output ""
puts $output "# clock: port, active edge, shift period in ns"
dict for {clock period} $periods {
  puts $output "clock $clock rise [format %.1f [expr {$period / 1000.0}]]"
}
puts $output ""
puts $output "# reset pins, held inactive while the chains shift"
puts $output "hold core_rst_n 1"
puts $output "hold cfg_rst_n 1"
puts $output ""
puts $output "# chain: index, clock, scan input, scan output, length, scan input to scan output"
dict for {chain entry} $chains {
  lassign $entry clock flops links
  set total [expr {[llength $flops] + [tcl::mathop::+ {*}$links]}]
  puts $output "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [expr {$total % 2 ? "inverted" : "true"}]"
}
puts $output ""
puts $output "# stage: chain, position from scan_in, from scan_in to the flop, from the flop to scan_out, instance"
dict for {chain entry} $chains {
  lassign $entry clock flops links
  set length [llength $flops]
  set load 0
  set unload [expr {$length + [tcl::mathop::+ {*}$links]}]
  for {set position 0} {$position < $length} {incr position} {
    incr load [lindex $links $position]
    incr unload [expr {-[lindex $links $position]}]
    set polarities [lmap count [list $load $unload] { expr {$count % 2 ? "inverted" : "true"} }]
    puts $output "stage $chain $position [join $polarities { }] [lindex $flops $position]"
    incr load
    incr unload -1
  }
}
close $output
file rename -force $output_file.new $output_file
puts "scan description: $output_file"
