source /opt/signoff/sdc.tcl

# The speed grade sets the core_clk period in ps: the layout flow and
# synthesis from the first clock of the grade's design description, sign-off
# from the variables of the grade's modes.
if {![info exists ::env(CORE_CLK_PERIOD_PS)]} {
  error "CORE_CLK_PERIOD_PS is not set: the speed grade gives the core_clk period"
}
set core_clk_period $::env(CORE_CLK_PERIOD_PS)

# clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set cfg_clk_period 4000
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# the reset synchronizers, not the reset pins, drive the logic
set_case_analysis 0 [get_ports test_mode]

# The layout flow leaves scan_en free, so that shift paths get hold repair and
# the enable gets its buffer tree.
set scan_enable_free [expr {[info exists ::env(TEST_PINS_FREE)] && $::env(TEST_PINS_FREE)}]
if {!$scan_enable_free} {
  # every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drive, load and variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical timing view only, so its own delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# core_clk: issue and completion, west edge
set core_outside [at_mean_arrival core_clk]
set issue_inputs [get_ports {iss_valid iss_data[*]}]
set issue_outputs [get_ports {iss_ready cmp_valid cmp_tag[*] cmp_wave[*] cmp_dst[*]}]
set_input_delay {*}$core_outside -max 400 $issue_inputs
set_input_delay {*}$core_outside -min 0 $issue_inputs
set_output_delay {*}$core_outside -max 400 $issue_outputs
set_output_delay {*}$core_outside -min 0 $issue_outputs

# core_clk: fill and read-out, north edge
set fill_inputs [get_ports {fill_valid fill_wave[*] fill_reg[*] fill_quad[*] fill_data[*]}]
set readout_inputs [get_ports {rdo_req_valid rdo_req_wave[*] rdo_req_reg[*] rdo_req_quad[*] rdo_ready}]
set north_outputs [get_ports {fill_ready rdo_req_ready rdo_valid rdo_data[*]}]
set_input_delay {*}$core_outside -max 500 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_input_delay {*}$core_outside -max 500 $readout_inputs
set_input_delay {*}$core_outside -min 0 $readout_inputs
set_output_delay {*}$core_outside -max 500 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# cfg_clk: register port, south edge
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$cfg_outside -max 1600 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 1600 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan chains, south edge: 0 to 14 on core_clk, 15 on cfg_clk
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[14:0]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[14:0]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[14:0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[14:0]}]
set_input_delay {*}$cfg_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

if {$scan_enable_free} {
  set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

  # Shift runs both clocks at one period. Where the core_clk period does not
  # divide the cfg_clk period, the timer would time the enable into the
  # cfg_clk flops against a cfg_clk edge a few ps after a core_clk edge, so
  # each clock's flops take it against their own clock only.
  if {fmod($cfg_clk_period, $core_clk_period) != 0.0} {
    set_input_delay {*}$cfg_outside -max 500 -add_delay [get_ports scan_en]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
    set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  }
}

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# the reset pins are asynchronous and reach only the first stage of their synchronizers,
# so they are bounded to one core_clk period and have no hold check
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [all_registers -data_pins]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to [all_registers -data_pins]

# cfg_clk to core_clk
# the CTRL enables and the counter request level pass two-flop synchronizers into core_clk,
# so they are bounded to one core_clk period and have no hold check
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_csr.u_skip_sync/first_stage*/D u_csr.u_pack_sync/first_stage*/D u_csr.u_request_sync/first_stage*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_csr.u_skip_sync/first_stage*/D u_csr.u_pack_sync/first_stage*/D u_csr.u_request_sync/first_stage*/D}]
# the counter select is held while the synchronized request loads the snapshot,
# so it takes the request's bound
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_pins {u_csr.snapshot*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_pins {u_csr.snapshot*/D}]

# core_clk to cfg_clk
# the counter acknowledge level passes a two-flop synchronizer into cfg_clk,
# so it takes the same bound and has no hold check
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_csr.u_ack_sync/first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_csr.u_ack_sync/first_stage*/D}]
# the snapshot is held while the acknowledge is high and is read only after an
# acknowledge raised for the same read has passed its synchronizer, so it takes
# the acknowledge's bound
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_csr.csr_rdata*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_csr.csr_rdata*/D}]
