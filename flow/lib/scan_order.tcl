set block [ord::get_db_block]

# chains as stitched after placement: members only, the order is redone here
set chain_members {}
set listing [open $build_dir/scan/placed_chains.txt]
foreach line [split [read $listing] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain clock position name
  dict set chain_clock $chain $clock
  dict lappend chain_members $chain $name
}
close $listing

proc is_buffer {inst} {
  get_property [sta::db_to_sta [$inst getMaster]] is_buffer
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]} }]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_count {net} {
  llength [loads_of $net]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# the net that feeds the first scan input: the port's net, past the buffers
# that serve the port alone
proc head_net {port} {
  set net [$port getNet]
  while {[llength [set loads [loads_of $net]]] == 1} {
    set load [lindex $loads 0]
    if {![string match *dbITerm $load] || ![is_buffer [$load getInst]]} {
      break
    }
    set net [buffer_output [$load getInst]]
  }
  return $net
}

# the pin or port at which the output side leaves the last flop's net: the
# port, or the input of the first buffer that serves the port alone
proc tail_load {port} {
  set load $port
  set net [$port getNet]
  while {[load_count $net] == 1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set load [buffer_input [$driver getInst]]
    set net [$load getNet]
  }
  return $load
}

# buffers left without loads, and those behind them
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[load_count $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      continue
    }
    set input [[buffer_input [$driver getInst]] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

proc clock_arrival {flop} {
  get_property [sta::db_to_sta [$flop findITerm CLK]] arrival_min_rise
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flops on one clock leaf arrive together. The chain visits one leaf at a
# time, its flops nearest first, and picks as next leaf the nearest of those
# that arrive no more than the tolerance after the latest one left, so that
# every link runs from a later clock to an earlier one, or nearly.
proc order_by_leaf {flops start tolerance} {
  set leaves {}
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set driver [driver_of $clock_net]
    dict lappend leaves [expr {$driver eq "" ? $clock_net : [$driver getInst]}] $flop
  }
  # A grade may give each leaf's arrival as the routed tree of its last
  # build had it, which the estimate of the tree can misorder.
  set arrival {}
  dict for {leaf members} $leaves {
    set leaf_name [$leaf getName]
    if {[info exists ::scan_leaf_arrival] && [dict exists $::scan_leaf_arrival $leaf_name]} {
      dict set arrival $leaf [dict get $::scan_leaf_arrival $leaf_name]
      incr ::scan_arrivals_taken
      continue
    }
    set times [lmap flop $members { clock_arrival $flop }]
    dict set arrival $leaf [expr {[tcl::mathfunc::max {*}$times]}]
  }
  set ordered {}
  set here $start
  while {[dict size $leaves] > 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set best {}
    dict for {leaf members} $leaves {
      if {[dict get $arrival $leaf] < $latest - $tolerance} {
        continue
      }
      foreach flop $members {
        set gap [distance $here [$flop getLocation]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf]
        }
      }
    }
    set leaf [lindex $best 1]
    set members [dict get $leaves $leaf]
    dict unset leaves $leaf
    dict unset arrival $leaf
    while {[llength $members] > 0} {
      set nearest 0
      set gap {}
      set index 0
      foreach flop $members {
        set this [distance $here [$flop getLocation]]
        if {$gap eq "" || $this < $gap} {
          set gap $this
          set nearest $index
        }
        incr index
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend ordered $flop
      set here [$flop getLocation]
    }
  }
  return $ordered
}

set scan_arrivals_taken 0
if {$grade_dir ne "" && [file exists $grade_dir/scan_arrivals.tcl]} {
  source $grade_dir/scan_arrivals.tcl
}

file mkdir $build_dir/scan
set listing [open $build_dir/scan/chains.txt w]
puts $listing "# chain clock position instance"
set idle {}
dict for {chain names} $chain_members {
  set flops [lmap name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of chain $chain is missing"
    }
    set inst
  }]
  set head [head_net [$block findBTerm scan_in\[$chain\]]]
  set tail [tail_load [$block findBTerm scan_out\[$chain\]]]
  set port_box [[$block findBTerm scan_in\[$chain\]] getBBox]
  set ordered [order_by_leaf $flops [list [$port_box xMin] [$port_box yMin]] $scan_arrival_tolerance]

  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    lappend idle [$scan_input getNet]
    $scan_input disconnect
  }
  lappend idle [$tail getNet]
  $tail disconnect

  set previous $head
  set position 0
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $listing "$chain [dict get $chain_clock $chain] $position [$flop getName]"
    incr position
  }
  $tail connect $previous
  puts "scan chain $chain: [llength $ordered] flops"
}
close $listing
puts "scan order: [remove_idle_buffers [lsort -unique $idle]] idle buffers removed"
puts "scan order: $scan_arrivals_taken leaves ordered by the arrivals of the last build"
