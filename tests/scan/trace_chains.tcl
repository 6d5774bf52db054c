lassign $argv netlist_file chains_file models_file output_dir spare_prefix

proc fail {text} {
  puts "CHECK scan_shift FAIL $text"
  exit 1
}
if {$spare_prefix eq ""} {
  fail "no prefix of the spare cells given"
}

proc unescape {name} {
  string map {\\ {}} [string trim $name]
}

proc inverting {master} {
  regexp {^(INV|CKINV)} $master
}

proc repeater {master} {
  regexp {^(INV|CKINV|BUF|HB)} $master
}

# pin directions of every cell model
set directions {}
set models [open $models_file]
while {[gets $models line] >= 0} {
  if {[regexp {^module (\S+)\(} $line -> module]} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+(\w+);} $line -> direction pin]} {
    dict set directions $module $pin $direction
  }
}
close $models
set gate_pins {CLK input ENA input SE input GCLK output}

# netlist: the driver and the loads of each net, and the net of each pin
set source [open $netlist_file]
set text [read $source]
close $source
set masters {}
set drivers {}
set loads {}
set pin_nets {}
set clock_gates {}
set physical_cells {}
set scan_flops {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master instance body]} {
    continue
  }
  if {$master eq "module"} {
    continue
  }
  set instance [unescape $instance]
  dict set masters $instance $master
  if {[string match ICG* $master]} {
    dict set clock_gates $master 1
    set pins $gate_pins
  } elseif {[dict exists $directions $master]} {
    set pins [dict get $directions $master]
  } else {
    if {[string trim $body] eq ""} {
      dict set physical_cells $master 1
    }
    continue
  }
  # spare flops stand outside the chains
  if {[dict exists $pins SI] && ![string match ${spare_prefix}* $instance]} {
    dict set scan_flops $instance 1
  }
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [unescape $net]
    if {$net eq "" || [string index $net 0] eq "\{"} {
      continue
    }
    if {![dict exists $pins $pin]} {
      fail "$master has no pin $pin in its model"
    }
    dict set pin_nets $instance $pin $net
    if {[dict get $pins $pin] eq "output"} {
      dict set drivers $net [list $instance $pin]
    } else {
      dict lappend loads $net [list $instance $pin]
    }
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  dict lappend loads "scan_out\[$chain\]" [list port "scan_out\[$chain\]"]
}
puts "netlist: $netlist_file, [dict size $masters] instances"

proc net_of {instance pin} {
  global pin_nets
  if {[dict exists $pin_nets $instance $pin]} {
    return [dict get $pin_nets $instance $pin]
  }
  return ""
}

# Follows a net through buffers and inverters to a pin, and returns the
# number of inversions on the way, or -1 where the pin is not reached.
proc reach {net instance pin} {
  global loads masters
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load load_instance load_pin
      if {$load_instance eq $instance && $load_pin eq $pin} {
        return $inversions
      }
      if {$load_instance eq "port" || $load_pin ne "A" || ![repeater [dict get $masters $load_instance]]} {
        continue
      }
      set next [net_of $load_instance Y]
      if {$next ne "" && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue [list $next [expr {$inversions + [inverting [dict get $masters $load_instance]]}]]
      }
    }
  }
  return -1
}

# walks a flop's clock back through buffers and clock gates to a port
proc clock_root {instance} {
  global masters drivers
  set net [net_of $instance CLK]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net in {core_clk cfg_clk}} {
      return $net
    }
    if {![dict exists $drivers $net]} {
      return "undriven net $net"
    }
    set driver [lindex [dict get $drivers $net] 0]
    set master [dict get $masters $driver]
    if {[string match ICG* $master]} {
      set net [net_of $driver CLK]
    } elseif {[repeater $master]} {
      set net [net_of $driver A]
    } else {
      return "$master $driver"
    }
  }
  return "a loop"
}

# the flow's chain lists, one flop a line
set chain_clocks {}
set chain_flops {}
set listing [open $chains_file]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\w+) (\d+) (\S+)$} $line -> chain clock position instance]} {
    fail "unreadable line in $chains_file: $line"
  }
  set due [expr {[dict exists $chain_flops $chain] ? [llength [dict get $chain_flops $chain]] : 0}]
  if {$position != $due} {
    fail "chain $chain lists position $position where $due was due"
  }
  set due [expr {$chain < 15 ? "core_clk" : "cfg_clk"}]
  if {$clock ne $due} {
    fail "chain $chain is listed on $clock, not $due"
  }
  dict set chain_clocks $chain $clock
  dict lappend chain_flops $chain [unescape $instance]
}
close $listing
puts "chain lists: $chains_file, [dict size $chain_flops] chains"
if {[lsort -integer [dict keys $chain_flops]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  fail "chains [dict keys $chain_flops] listed, 0 to 15 expected"
}

# every scan flop of the netlist stands in exactly one list
set listed {}
dict for {chain flops} $chain_flops {
  foreach flop $flops {
    dict incr listed $flop
  }
}
set unlisted [llength [lmap flop [dict keys $scan_flops] { expr {[dict exists $listed $flop] ? [continue] : $flop} }]]
set repeated [llength [lmap {flop count} $listed { expr {$count > 1 ? $flop : [continue]} }]]
puts "scan flops: [dict size $scan_flops] in the netlist, [dict size $listed] listed"
if {$unlisted > 0 || $repeated > 0} {
  fail "$unlisted scan flops in no list, $repeated in more than one place"
}

# trace each chain from its scan input to its scan output
set lengths {}
set polarities {}
set clocks {}
set misses 0
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [dict get $chain_clocks $chain]
  set flops [dict get $chain_flops $chain]
  set net "scan_in\[$chain\]"
  set inversions 0
  foreach flop $flops {
    if {![dict exists $masters $flop]} {
      fail "chain $chain: $flop is not in the netlist"
    }
    set steps [reach $net $flop SI]
    if {$steps < 0} {
      puts "chain $chain: $flop SI is not reached from $net"
      incr misses
    }
    set root [clock_root $flop]
    if {$root ne $clock} {
      puts "chain $chain: $flop is clocked from $root, listed on $clock"
      incr misses
    }
    set output_pin [expr {[net_of $flop QN] ne "" ? "QN" : "Q"}]
    set net [net_of $flop $output_pin]
    incr inversions [expr {$steps + ($output_pin eq "QN")}]
  }
  set steps [reach $net port "scan_out\[$chain\]"]
  if {$steps < 0} {
    puts "chain $chain: scan_out\[$chain\] is not reached from the last flop"
    incr misses
  }
  incr inversions $steps
  set inverted [expr {$inversions % 2}]
  puts [format "chain %2d  %-8s  %4d flops  %s" $chain $clock [llength $flops] \
    [expr {$inverted ? "inverted" : "true"}]]
  lappend lengths [llength $flops]
  lappend polarities $inverted
  lappend clocks [expr {$clock eq "cfg_clk"}]
}
if {$misses > 0} {
  fail "$misses chain connections differ from the lists"
}

set table [open $output_dir/chains.svh w]
puts $table "localparam int CHAIN_LENGTH \[16\] = '{[join $lengths {, }]};"
puts $table "localparam bit CHAIN_INVERTED \[16\] = '{[join $polarities {, }]};"
puts $table "localparam bit CHAIN_ON_CFG_CLK \[16\] = '{[join $clocks {, }]};"
close $table

# The kit's clock gates are left out of the Liberty models, because their
# function is a state table. Each one used gets a latch and an AND gate.
# Taps, fill and decap have no Liberty view and get empty modules.
set gates [open $output_dir/extra_cells.v w]
foreach master [dict keys $clock_gates] {
  puts $gates "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $gates "  reg enable_latched;"
  puts $gates "  always @(CLK or ENA or SE)"
  puts $gates "    if (!CLK) enable_latched = ENA | SE;"
  puts $gates "  assign GCLK = CLK & enable_latched;"
  puts $gates "endmodule"
  puts $gates ""
}
foreach master [dict keys $physical_cells] {
  puts $gates "module $master ();"
  puts $gates "endmodule"
  puts $gates ""
}
close $gates
puts "clock gate models: [dict keys $clock_gates]"
puts "empty models: [dict keys $physical_cells]"
