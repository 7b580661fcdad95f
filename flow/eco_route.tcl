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

# CHECKS, EXTRACTION AND REPORTS
routed_checks_and_reports $block $output_dir 9_eco eco [dict create cells_added $added \
  cells_removed $removed cells_resized $resized cells_vt_swapped $swapped nets_rerouted $rerouted_count]
