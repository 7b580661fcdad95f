source [file join [file dirname [info script]] platform.tcl]
set output_dir $::env(OUTPUT_DIR)
set mode $::env(TIMING_MODE)
read_db $output_dir/5_detail_place.odb
read_slow_liberty
read_sdc $::env(MODE_SDC)
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]
estimate_parasitics -placement

# SLOW CORNER, PLACED, IDEAL CLOCKS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/${mode}_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $output_dir/${mode}_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end > $output_dir/${mode}_hold_endpoints.rpt

set report [open $output_dir/${mode}_timing.rpt w]
puts $report "mode $mode"
puts $report [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report "setup_violations [sta::endpoint_violation_count max]"
close $report
