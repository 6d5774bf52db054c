set design albite_eu
set def_file $::env(REPORT_DEF)
set parasitics $::env(REPORT_SPEF)
set signoff_dir [file normalize $::env(REPORT_SIGNOFF)]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set scratch_dir [expr {[info exists ::env(REPORT_SCRATCH)] ? $::env(REPORT_SCRATCH) : "build/reports"}]

source flow/$design/setup.tcl

# the report alone goes to its own file, and the tool's messages to the log
file mkdir [file dirname $::env(REPORT_OUT)]
set report_channel [open $::env(REPORT_OUT) w]
fconfigure $report_channel -buffering line

proc say {text} {
  puts $text
  puts $::report_channel $text
}

proc fail {text} {
  say "REPORT FAIL $text"
  close $::report_channel
  exit 1
}

proc done {} {
  close $::report_channel
  puts "REPORT DONE"
}

proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  sta::redirect_string_end
}

# Sign-off's session for this mode and corner names its libraries, its
# constraints and the variables they read. Only those settings are taken,
# and its folder and project root are mapped to the ones given here.
set session_file $signoff_dir/timing/$mode/$corner/sta.tcl
foreach file [list $def_file $parasitics $session_file] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
set reader [interp create -safe]
set source [open $session_file]
while {[gets $source line] >= 0} {
  if {[regexp {^set ::so::(libs|sdc|vars|here|root) } $line]} {
    $reader eval [string map {::so:: ""} $line]
  }
}
close $source
foreach name {libs sdc vars here root} {
  if {![$reader eval [list info exists $name]]} {
    fail "no $name in $session_file"
  }
  set session($name) [$reader eval [list set $name]]
}
interp delete $reader
set session_folder [file dirname [file dirname [file dirname $session(here)]]]
set project_root [pwd]
set path_map [list $session_folder $signoff_dir $session(root) $project_root]
set liberty_files [lmap file $session(libs) { string map $path_map $file }]
set sdc_files [lmap file $session(sdc) { string map $path_map $file }]
foreach file [concat $liberty_files $sdc_files] {
  if {![file exists $file]} {
    fail "no $file, named by $session_file"
  }
}

# libraries and layout
suppress_message STA 1212
# the libraries hold the RVT flavor, which the layout never uses
suppress_message ORD 2056
foreach library $liberty_files {
  read_liberty $library
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
say "layout: $def_file"
say "mode $mode, corner $corner, [llength $liberty_files] libraries as sign-off read them"

# A directory of parasitics holds one SPEF for each corner, as sign-off
# writes them.
if {[file isdirectory $parasitics]} {
  set parasitics $parasitics/$corner.spef
}
if {![file exists $parasitics]} {
  fail "no $parasitics"
}
set source [open $parasitics]
set divider ""
while {[gets $source line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $source
if {$divider eq ""} {
  fail "no divider in $parasitics"
}

# With '/' as the SPEF's divider, the names of kept hierarchies
# (u_core_reset/_05_) read as paths, so the divider is escaped in a copy of
# the SPEF and in the names of the database alike. Any other divider is
# given to the reader for the time it reads.
if {$divider eq "/"} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
      $object rename [string map {/ \\/} $name]
    }
  }
  file mkdir $scratch_dir
  set spef_file $scratch_dir/escaped_[pid].spef
  set source [open $parasitics]
  set target [open $spef_file w]
  while {[gets $source line] >= 0} {
    if {![string match {\*DIVIDER*} $line]} {
      regsub -all {([^\\])/} $line {\1\\/} line
    }
    puts $target $line
  }
  close $source
  close $target
} else {
  set spef_file $parasitics
}

proc read_parasitics {} {
  sta::set_path_divider $::divider
  read_spef $::spef_file
  sta::set_path_divider /
}
read_parasitics

# constraints, read from the project's root with sign-off's variables
foreach {name value} $session(vars) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach file $sdc_files {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "constraints: [join [lmap file $sdc_files { string map [list $project_root/ {}] $file }] {, }]"

# The parasitics are read before the constraints, whose port delays count
# from the mean clock arrival, and again after them, because a load set
# after that query is otherwise timed on stale nets.
read_parasitics
if {$spef_file ne $parasitics} {
  file delete $spef_file
}
say "parasitics: $parasitics"

# every driver with a load is annotated in full
set annotation [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
  -> unannotated listing partial]} {
  fail "unreadable parasitic annotation report"
}
set missing {}
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net NULL
  if {$pin ne ""} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend missing $name
}
if {[llength $missing] > 0 || $partial > 0} {
  puts $annotation
  fail "[llength $missing] drivers without parasitics, $partial in part"
}
