source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/6_cts.odb
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]

# STATE MACRO PINS
# The kit's fakeram7_2048x39 abstract stays as it is. Its rotated 24 nm M4
# pins get two block vias that pin access can use (runs/pin_access.rst,
# section Best state); the vias stay in the database, the DEF and the GDS.
source [file join [file dirname [info script]] state_pin_access.tcl]

# ROUTING RESOURCES
# The platform's own reduction of every layer.
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $output_dir/grt_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
write_stage_report $output_dir/grt_unrepaired.rpt grt

# TIMING REPAIR
# Routed wire loads replace the placement estimate. The repairs run outside
# the incremental routing, which during repair_timing stopped on a corrupt
# edge usage (GRT-0228, usage 65535), and the cells they move are routed again
# incrementally afterwards. Repair at this stage is slow, so setup repair
# works on the worst half of the failing endpoints.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 50
# Hold repair keeps 30 ps of setup slack. In run 6 it padded the lookup key
# into the bank address with three HB4 cells (u_parser/hold30106 and two in
# u_lookup, 456 ps at SS once legalized and routed) while the path's setup
# margin was gone: the stage's WNS went from -124.9 to -170.6 ps and TNS from
# -1.1 to -12.5 ns. Hold that this leaves is repaired by the ECO stage on
# sign-off's parasitics.
allow_delay_cells 1
repair_timing -hold -hold_margin 5 -setup_margin 30
allow_delay_cells 0
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $output_dir/grt_congestion_timing.rpt

# ANTENNAS
# The kit's LEF holds no antenna rules, so the check finds nothing unless
# that changes.
set antenna_violations [check_antennas -report_file $output_dir/grt_antennas.rpt]
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  set antenna_violations [check_antennas -report_file $output_dir/grt_antennas.rpt]
}

global_connect
write_db $output_dir/7_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/grt_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $output_dir/grt_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $output_dir/grt_hold.rpt
write_stage_report $output_dir/grt.rpt grt
set report [open $output_dir/grt.rpt a]
puts $report "antenna_violations $antenna_violations"
close $report
