if {$timing_mode eq "shift"} {
  set header_in 2000
  set credit_out 2000
  set verdict_out 2000
  set verdict_ready_in 2000
  set punt_out 2000
  set punt_ready_in 2000
  set test_in 2000
  set test_out 2000
} else {
  set header_in 360
  set credit_out 400
  set verdict_out 400
  set verdict_ready_in 400
  set punt_out 445
  set punt_ready_in 445
  set test_in 360
  set test_out 400
}
set core_outside [at_mean_arrival core_clk]

# HEADER IN
set header_ports [get_ports {hdr_valid hdr_data[*] hdr_len[*] hdr_port[*]}]
set_input_delay {*}$core_outside -max $header_in $header_ports
set_input_delay {*}$core_outside -min 0 $header_ports
set_output_delay {*}$core_outside -max $credit_out [get_ports hdr_credit]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_credit]

# VERDICT OUT
set verdict_ports [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_outside -max $verdict_out $verdict_ports
set_output_delay {*}$core_outside -min 0 $verdict_ports
set_input_delay {*}$core_outside -max $verdict_ready_in [get_ports verdict_ready]
set_input_delay {*}$core_outside -min 0 [get_ports verdict_ready]

# PUNT OUT
set punt_ports [get_ports {punt_valid punt_data[*] punt_last}]
set_output_delay {*}$core_outside -max $punt_out $punt_ports
set_output_delay {*}$core_outside -min 0 $punt_ports
set_input_delay {*}$core_outside -max $punt_ready_in [get_ports punt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports punt_ready]

# TEST
# Chains 0 to 7 hold the core_clk flops and chain 8 the tref_clk flops.
set tref_outside [at_mean_arrival tref_clk]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $test_in $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $test_out $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$tref_outside -max $test_in [get_ports {scan_in[8]}]
set_input_delay {*}$tref_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$tref_outside -max $test_out [get_ports {scan_out[8]}]
set_output_delay {*}$tref_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asynchronous at the pins and enter two-flop synchronizers,
# so they get a bound of one core period in place of a port budget. Each is
# launched at its own domain's clock edge so that the bound has a start.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock tref_clk [get_ports tref_rst_n]
set_max_delay 888 -ignore_clock_latency -from [get_ports {core_rst_n tref_rst_n}]
# The synchronizer resolves whatever arrives, so there is no hold check at its first stage.
set_false_path -hold -from [get_ports {core_rst_n tref_rst_n}]

# TIME REFERENCE CROSSING
# The toggle enters a two-flop synchronizer, and each of its levels lasts a
# tref_clk period, so one core period bounds the path in place of a clock check.
set toggle_sync [get_pins u_timebase/u_toggle_sync/meta*/D]
set_max_delay 888 -ignore_clock_latency -from [get_clocks tref_clk] -to $toggle_sync
# The synchronizer resolves whatever it samples, so the crossing has no hold check.
set_false_path -hold -from [get_clocks tref_clk] -to $toggle_sync
