source flow/lib/load.tcl
source flow/lib/corners.tcl
source_block clock.tcl
source_block route.tcl
source_block eco.tcl
load_stage_corners final
set ::clock_tree_built 1
foreach {mode sdc} $eco_modes {
  add_mode $mode $sdc
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set change $::env(METAL_ECO)
set output_dir $build_dir/metal_eco/$change
file mkdir $output_dir

foreach scene $::scenes {
  read_spef -corner $scene $build_dir/final/$design.spef
}
report_corners $output_dir before

# cells as they stand, which a metal-only change must leave as they are
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set standing [cell_places]

# Each net whose pins change is routed again, and only those.
set touched {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  touch $net
  return $net
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc input_pins {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# centre of a net's pins, in database units
proc pins_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# A spare is free while its output is open and every input is on its
# island's tie net.
proc spare_free {inst} {
  if {![regexp "^(${::spare_prefix}x\\d+y\\d+)_" [$inst getName] -> island]} {
    return 0
  }
  set tie_net [[[$::block findInst ${island}_tie] findITerm L] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && $net ne $tie_net} {
      return 0
    }
  }
  return 1
}

# the free spare of a kind nearest a point, such as [take_spare inv {*}[pins_centre $net]]
set taken_spares {}
set taken_record {}

proc take_spare {kind x y} {
  set nearest {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${::spare_prefix}x\\d+y\\d+_${kind}_\\d+\$" [$inst getName]] || ![spare_free $inst]
        || [dict exists $::taken_spares [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  if {$nearest eq ""} {
    error "no free spare of kind $kind"
  }
  set inst [lindex $nearest 1]
  dict set ::taken_spares [$inst getName] $inst

  # spares and their tie nets are kept from repair, which also bars edits
  regexp "^(${::spare_prefix}x\\d+y\\d+)_" [$inst getName] -> island
  $inst setDoNotTouch 0
  [[[$::block findInst ${island}_tie] findITerm L] getNet] setDoNotTouch 0
  puts [format "metal eco: %s taken, %.1f um from the point" [$inst getName] [microns [lindex $nearest 0]]]
  lappend ::taken_record [format "%s %s %s %.1f" [$inst getName] $kind $island [microns [lindex $nearest 0]]]
  return $inst
}

# the change, which edits connections only
global_route -start_incremental
source eco/$change.tcl

if {[cell_places] ne $standing} {
  error "the change added, removed, resized or moved a cell"
}
foreach inst [dict values $taken_spares] {
  regexp "^(${spare_prefix}x\\d+y\\d+)_" [$inst getName] -> island
  $inst setDoNotTouch 1
  [[[$block findInst ${island}_tie] findITerm L] getNet] setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set listing [open $output_dir/taken_spares.txt w]
puts $listing [join $taken_record \n]
close $listing
set listing [open $output_dir/touched_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
  -output_drc $output_dir/drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $output_dir/antenna.rpt]
puts "antenna violations: $antenna_violations"

write_db $output_dir/$design.odb
write_def $output_dir/$design.def
write_verilog -remove_cells $filler_cells $output_dir/$design.v

extract_wires $output_dir/$design.spef
report_corners $output_dir after

# arguments of the GDS merge, as for the final layout
write_stream_arguments $output_dir/stream.args $output_dir/$design.def $output_dir/$design.gds
