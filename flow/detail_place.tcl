source [file join [file dirname [info script]] platform.tcl]
set variant $::env(FLOW_VARIANT)
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/4_global_place.odb
read_slow_liberty
set_kit_dont_use
read_sdc $::env(FLOW_SDC)
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]

# PORT BUFFERS AND TIE CELLS
# A buffer stands at every switching port, and each constant load gets a tie
# cell of its own, since one TIELO cannot drive the spare write-data pins of
# a row of macros.
buffer_ports -inputs -outputs
foreach tie_cell {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} tie_port {L H} {
  set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_lib/$tie_cell/$tie_port
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement

# SETUP REPAIR
# Ideal clocks and the slow corner. Hold waits for the clock tree.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -format end > $output_dir/unrepaired_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout} -digits 1 > $output_dir/unrepaired_paths.rpt
report_worst_slack -max -digits 1
# Clock gates are kept whole: timing repair here neither resizes nor moves
# them. (The cloned parser gate is made later, by the tree builder's gate
# cloning, not by this repair.)
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
repair_timing -setup -repair_tns 100 -verbose
unset_dont_touch $clock_gates
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $output_dir/5_detail_place.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end > $output_dir/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $output_dir/place_hold.rpt
report_cell_usage -verbose -file $output_dir/place_cells.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $output_dir/place.rpt w]
puts $report "variant $variant"
puts $report [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict for {key value} $counts {
  puts $report "$key $value"
}
set slvt [expr {[dict exists $counts slvt] ? [dict get $counts slvt] : 0}]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / [dict get $counts cells]}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
close $report
