source $::env(BLOCK_DIR)/setup.tcl
# a speed grade's own settings, where it has them
if {[info exists ::env(GRADE_DIR)] && $::env(GRADE_DIR) ne "" && [file exists $::env(GRADE_DIR)/setup.tcl]} {
  source $::env(GRADE_DIR)/setup.tcl
}
set output_dir $::env(BUILD_DIR)/synth
set_thread_count $::env(THREADS)

# libraries
foreach library $slow_liberty_files {
  read_liberty $library
}
set_dont_use $dont_use_cells

read_rtl -top $design {*}$::env(RTL_FILES)

# the synchronizers stay modules, so that layout finds them by module and
# leaves their flops out of the scan chains
set_keep_hierarchy {*}$scan_exclude_modules

# every register of the RTL keeps its own flop and polarity, so that the
# scan swap and the equivalence check see the registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# weigh the leakage of the faster flavor, to hold SLVT well under its share
set_layout_estimate -figures {leak_price 0.3}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -stages $output_dir/stages

write_netlist $output_dir/$design.v
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cells.rpt
report_estimate -path_count 4 > $output_dir/estimate.rpt
report_checks -path_count 20 > $output_dir/paths.rpt
