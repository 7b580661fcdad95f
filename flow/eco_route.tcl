source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/9_eco_unrouted.odb
set block [ord::get_db_block]
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]
source $output_dir/eco_counts.tcl
suppress_message RSZ 104

# DETAILED ROUTE
detailed_route \
  -output_drc $output_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# CHECKS
set antenna_violations [check_antennas -report_file $output_dir/eco_antennas.rpt]
set drc_markers 0
if {[file exists $output_dir/eco_drc.rpt]} {
  set drc_file [open $output_dir/eco_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_markers
    }
  }
  close $drc_file
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
global_connect
write_db $output_dir/9_eco.odb

# EXTRACTED TIMING
# OpenRCX writes / as the divider. Its file is copied with | in its place.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/9_eco_extracted.spef
set extracted [open $output_dir/9_eco_extracted.spef]
set spef [open $output_dir/9_eco.spef w]
while {[gets $extracted line] >= 0} {
  if {[string match {\*DIVIDER*} $line]} {
    puts $spef "*DIVIDER |"
    break
  }
  puts $spef $line
}
fcopy $extracted $spef
close $extracted
close $spef
file delete $output_dir/9_eco_extracted.spef
read_corner_spefs $output_dir/9_eco.spef $output_dir/9_eco.spef
set missing [unannotated_loaded_nets $output_dir/eco_annotation_final.rpt]
if {[llength $missing]} {
  error "loaded nets without parasitics in 9_eco.spef: [llength $missing], such as [lindex $missing 0]"
}

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/eco_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $output_dir/eco_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -format end > $output_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $output_dir/eco_electrical.rpt
write_stage_report $output_dir/eco.rpt eco
write_electrical_figures $output_dir/eco.rpt
set report [open $output_dir/eco.rpt a]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_vt_swapped $swapped"
puts $report "nets_rerouted $rerouted_count"
puts $report "drc_markers $drc_markers"
puts $report "antenna_violations $antenna_violations"
puts $report "unrouted_nets $unrouted"
close $report
