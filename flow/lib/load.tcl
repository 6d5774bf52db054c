set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$::env(DESIGN)"}]

# A configuration other than the block's first (a speed grade, or the
# portrait derivative) keeps the settings in which it differs in a folder of
# its own (GRADE_DIR), each file read after the block's file of the same
# name. A file that the configuration's setup.tcl lists in
# replaced_block_files is read in place of the block's.
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : ""}]
proc source_block {file} {
  set own [expr {$::grade_dir ne "" && [file exists $::grade_dir/$file]}]
  if {!$own || ![info exists ::replaced_block_files] || $file ni $::replaced_block_files} {
    uplevel #0 [list source $::block_dir/$file]
  }
  if {$own} {
    uplevel #0 [list source $::grade_dir/$file]
  }
}
source_block setup.tcl
set build_dir $::env(BUILD_DIR)

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_liberty_files
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach library $slow_liberty_files {
    read_liberty $library
  }
  set_dont_use $::dont_use_cells
}

proc read_timing {} {
  global platform_dir
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl

  # the platform leaves the supply-only layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {stage} {
  global build_dir design
  read_libraries
  read_db $build_dir/$stage/$design.odb
  read_timing
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  write_verilog $build_dir/$stage/$design.v
}

# the GDS merge runs outside the layout session, from a file of arguments
proc write_stream_arguments {file def gds} {
  global layer_map_file tech_lef cell_lefs macro_lefs cell_gds_files macro_cells
  set arguments [open $file w]
  puts $arguments "--def\n$def\n--tech\n$layer_map_file"
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    puts $arguments "--lef\n$lef"
  }
  foreach library $cell_gds_files {
    puts $arguments "--gds\n$library"
  }
  foreach macro $macro_cells {
    puts $arguments "--abstract\n$macro"
  }
  puts $arguments "--output\n$gds"
  close $arguments
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Functional flops get a scan twin, those of the synchronizers stay plain.
# A module used more than once comes as copies, named module$1 by synthesis
# and module_instance by the hierarchical link.
proc scan_candidate {inst} {
  set module [$inst getModule]
  set name [$module getName]
  if {[$module getModInst] ne "NULL"} {
    set suffix _[[$module getModInst] getHierarchicalName]
    if {[string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      set name [string range $name 0 end-[string length $suffix]]
    }
  }
  regsub {\$.*} $name {} name
  expr {[dict exists $::scan_flops [[$inst getMaster] getName]] && $name ni $::scan_exclude_modules}
}

proc is_spare {inst} {
  string match ${::spare_prefix}* [$inst getName]
}

# the macro nearest the die's southwest corner, where the clock enters
proc corner_macro {block} {
  set die [$block getDieArea]
  set nearest {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_cells} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  if {$nearest eq ""} {
    error "no macro in the block"
  }
  lindex $nearest 1
}
