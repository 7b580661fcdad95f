source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/7_grt.odb
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]

# DETAILED ROUTE
detailed_route \
  -output_drc $output_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# CHECKS
set antenna_violations [check_antennas -report_file $output_dir/route_antennas.rpt]
set drc_markers 0
if {[file exists $output_dir/route_drc.rpt]} {
  set drc_file [open $output_dir/route_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_markers
    }
  }
  close $drc_file
}
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
write_db $output_dir/8_route.odb

# EXTRACTED TIMING
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/8_route.spef
read_spef -corner slow $output_dir/8_route.spef
read_spef -corner fast $output_dir/8_route.spef
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read (-reference_pin). Read before routing,
# it picks that register on arrivals without wires. On run 20's base routed
# database this stage's report read -23.4 ps of hold at FF at
# u_ingress/in_data[411], and +16.7 ps with the SDC read again here, where
# the worst hold (-11.2 ps) then equalled the first ECO round's on
# sign-off's extraction. The SDC is therefore read again on the extraction.
read_sdc $::env(FLOW_SDC)
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/route_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $output_dir/route_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $output_dir/route_hold.rpt
report_clock_skew -setup > $output_dir/route_skew.rpt
report_clock_skew -hold >> $output_dir/route_skew.rpt
write_stage_report $output_dir/route.rpt route
set report [open $output_dir/route.rpt a]
puts $report "drc_markers $drc_markers"
puts $report "antenna_violations $antenna_violations"
puts $report "unrouted_nets $unrouted"
close $report
