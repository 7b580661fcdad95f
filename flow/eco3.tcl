source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco2_procs.tcl]
set output_dir $::env(OUTPUT_DIR)
set parasitics_dir $output_dir/eco3_parasitics/parasitics

# HOLD ROUND
# The second ECO round repairs hold on its estimate of the clock nets that it
# changes, and a moved leaf's registers launch as well as capture at the new
# arrival. In run 23's narrowed outline the round moved the leaf of
# u_punt/punt_drops one stage up the tree (advance_late_port_leaves), its
# estimate kept 5 ps of hold, and sign-off's extraction of the routed layout
# read -7.1 ps at FF from u_punt/punt_drops[12] into
# u_punt/answer_punt_drops[12] (10 endpoints, -31.3 ps in all). This round
# reads sign-off's extraction of the second round's routed database and,
# where hold or setup is missed there, repairs hold as the second round does
# (side branches first, then repair_timing -hold, with setup kept), routes
# only the nets that it changed and writes 9_eco3.odb. Where nothing is
# missed it copies the database unchanged.

read_db $output_dir/9_eco2.odb
set block [ord::get_db_block]
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
set_kit_rc
set_clock_wire_rc
source [file join [file dirname [info script]] routing.tcl]
set_global_routing_layer_adjustment M2-M7 0.25
suppress_message RSZ 104
estimate_parasitics -placement
read_corner_spefs $parasitics_dir/SS.spef $parasitics_dir/FF.spef
read_sdc $::env(FLOW_SDC)
set missing [unannotated_loaded_nets $output_dir/eco3_annotation.rpt]
if {[llength $missing]} {
  error "loaded nets without parasitics in $parasitics_dir: [llength $missing], such as [lindex $missing 0]"
}

write_stage_report $output_dir/eco3_before.rpt eco3_before
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -format end > $output_dir/eco3_before_hold.rpt
set setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
set report [open $output_dir/eco3_changes.rpt w]
puts $report [format "before setup %.1f hold %.1f" $setup_ps $hold_ps]
if {$setup_ps >= 0.0 && $hold_ps >= 0.0} {
  puts $report "nothing missed: 9_eco2.odb copied unchanged"
  close $report
  file copy -force $output_dir/9_eco2.odb $output_dir/9_eco3.odb
  exit
}
if {$setup_ps < 0.0} {
  # Setup is the second round's to repair; this round keeps it.
  puts $report "setup is missed by [format %.1f [expr {-$setup_ps}]] ps; the round repairs hold only and keeps 10 ps of setup"
}

set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [signal_nets $block] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
allow_delay_cells 1
set side_report [open $output_dir/eco3_side_hold.rpt w]
repair_hold_side_branches $block 5.0 10.0 eco3hold $side_report
close $side_report
repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose
allow_delay_cells 0
write_stage_report $output_dir/eco3_repaired.rpt eco3_repaired
legalize_changed_cells $block $cells_before

# Only nets whose pins changed, or that touch a new or resized cell, lose
# their wires and are routed again.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [cell_state $inst] ne [dict get $cells_before $name]} {
    dict set changed_cells $name 1
  }
}
set removed [llength [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
if {$removed} {
  error "the hold round removed $removed cells; it is meant to add and resize only"
}
set rerouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [net_pins $net] ne [dict get $nets_before $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {!$changed} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts $report "cells_changed [dict size $changed_cells]"
puts $report "nets_rerouted [llength $rerouted]"
foreach name [lsort [dict keys $changed_cells]] {
  puts $report "cell $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $rerouted] {
  puts $report "net $name"
}
close $report

# The changed nets are routed here; a stop (DRT-1231) or a marker that the
# route leaves stops the round, since the second round's retry rules are not
# repeated here.
detailed_route -output_drc $output_dir/eco3_drc.rpt -drc_report_iter_step 5 -verbose 1
routed_checks_and_reports $block $output_dir 9_eco3 eco3 \
  [dict create cells_changed [dict size $changed_cells] nets_rerouted [llength $rerouted]]
set stage_file [open $output_dir/eco3.rpt]
set stage_text [read $stage_file]
close $stage_file
if {![regexp -line {^drc_markers 0$} $stage_text] || ![regexp -line {^unrouted_nets 0$} $stage_text]} {
  error "the hold round's route left markers or unrouted nets (eco3.rpt)"
}
