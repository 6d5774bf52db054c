# From the clock tree on, every stage times the slow, typical and fast
# corners together. The SRAM has one view, which serves all three.
proc corner_liberty_files {corner} {
  set swap [dict get {slow {} typical {_SS_ _TT_} fast {_SS_ _FF_}} $corner]
  lmap library $::slow_liberty_files { string map $swap $library }
}

proc load_stage_corners {stage} {
  global build_dir design tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$::corners
  set ::scenes $::corners
  foreach corner $::corners {
    foreach library [corner_liberty_files $corner] {
      read_liberty -corner $corner $library
    }
  }
  set_dont_use $::dont_use_cells
  read_db $build_dir/$stage/$design.odb
  read_timing
}

# A second mode is timed at every corner, in scenes named after both. The
# first mode named takes over the default one and drops its constraints, so
# the functional ones are read again.
proc add_mode {mode sdc} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  read_sdc -mode $mode $sdc
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_liberty_files $corner]
    lappend ::scenes ${mode}_$corner
  }
  set_mode func
}

proc report_text {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  sta::redirect_string_end
}

# Slack in each scene, then each clock's arrivals over its registers and
# SRAM clock pins at each corner, and their slew at the typical corner.
# Arrivals are read twice, with the derates and without, since the skew
# limit is a figure of the tree itself.
proc report_corners {directory name} {
  file mkdir $directory
  set summary [open $directory/$name.rpt w]
  puts $summary [format "%-14s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene $::scenes {
    set worst {}
    foreach delay {max min} {
      set ends [report_text [list report_checks -path_delay $delay -scenes $scene -group_path_count 100000 \
        -format end -digits 1]]
      set slacks [regexp -all -inline -line {\S+\s+\S+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)} $ends]
      set values [lmap {line slack} $slacks { set slack }]
      set negative [lmap value $values { expr {$value < 0 ? $value : [continue]} }]
      lappend worst [tcl::mathfunc::min {*}$values] [expr [join [concat 0 $negative] +]]
    }
    puts $summary [format "%-14s %10.1f %10.1f %10.1f %10.1f" $scene {*}$worst]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $directory/${name}_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $directory/${name}_hold_$scene.rpt
  }
  report_checks -path_delay max -scenes [lindex $::corners 0] -group_path_count 40 -format end -digits 1 \
    > $directory/${name}_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/${name}_electrical.rpt

  puts $summary ""
  puts $summary [format "%-8s %-10s %8s %8s %8s %8s %8s %8s" corner clock early late spread \
    nominal_early nominal_late nominal_spread]
  foreach clock [get_clocks *] {
    set name_of_clock [get_full_name $clock]
    set latency($name_of_clock) {}
    foreach corner $::corners {
      set text [report_text [list report_clock_latency -clock $clock -scenes $corner -digits 1]]
      if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> early late]} {
        error "no latency of [get_full_name $clock] at $corner"
      }
      lappend latency($name_of_clock) $corner $early $late
    }
  }
  unset_timing_derate
  foreach clock [get_clocks *] {
    set name_of_clock [get_full_name $clock]
    foreach {corner early late} $latency($name_of_clock) {
      set text [report_text [list report_clock_latency -clock $clock -scenes $corner -digits 1]]
      if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $text -> nominal_early nominal_late]} {
        error "no latency of [get_full_name $clock] at $corner without derates"
      }
      puts $summary [format "%-8s %-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $name_of_clock \
        $early $late [expr {$late - $early}] $nominal_early $nominal_late [expr {$nominal_late - $nominal_early}]]
    }
  }

  puts $summary ""
  foreach clock [get_clocks *] {
    set worst_slew 0
    set worst_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set text [report_text [list report_slews $pin -scenes typical -digits 1]]
      foreach value [regexp -all -inline {\d+\.\d+} $text] {
        if {$value > $worst_slew} {
          set worst_slew $value
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $summary "[get_full_name $clock] clock pin slew at typical: $worst_slew ps at $worst_pin"
  }
  close $summary
  puts [read [set file [open $directory/$name.rpt]]][close $file]

  # the derates come back with the constraints
  read_sdc $::env(SDC_FILE)
}

# buffers and inverters below an input port, and the largest fanout among them
proc report_fanout_tree {port} {
  set buffers 0
  set largest 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      set cell [sta::db_to_sta [[$iterm getInst] getMaster]]
      if {[$iterm isInputSignal] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr buffers
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  puts "$port: $buffers buffers below the port, largest fanout $largest"
}

# The timer sees extracted wires only through a SPEF, read once for each
# scene, since the kit has one set of extraction rules.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# routed length of a net on each layer
proc report_wire_layers {net} {
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous {}
    } elseif {$step == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {[llength $previous] > 0} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  set text [lmap {layer length} $lengths { format "%s %.1f um" $layer [microns $length] }]
  puts "[$net getName]: [join $text {, }]"
}

# Hold repair may take the kit's delay cells, which synthesis and setup
# repair leave alone.
proc repair_hold {margin} {
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  repair_timing -hold -hold_margin $margin
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}
