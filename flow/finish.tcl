source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/9_eco3.odb
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_kit_rc

# FILL
# Plain fillers only, of both Vt flavours so that each gap takes its
# neighbours' implant. Decap cells carry metal that can break spacing to the
# routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Every cell is one row high, so the rows are full when the standard cells
# cover exactly their area.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set site [[lindex [$block getRows] 0] getSite]
set empty_sites [expr {($row_area - $cell_area) / ([$site getWidth] * [$site getHeight])}]

global_connect
# NET NAMES
# A net may carry a port's name without being the port's net: in the narrowed
# outline the flop behind scan_out[0] drives a net of that name, and the port
# hangs on its output buffer's net. The netlist then joins the two, which
# shorts the buffer's output to its input. Such a net is renamed.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set name [$net getName]_internal
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  puts "finish: net [$net getName] renamed $name, since it is not the port's net"
  $net rename $name
}

write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v

# FINAL TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output_dir/6_final.spef
read_spef -corner slow $output_dir/6_final.spef
read_spef -corner fast $output_dir/6_final.spef
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read (-reference_pin). Read before routing,
# it picks that register on arrivals without wires. On run 20's base routed
# database this stage's report read -23.4 ps of hold at FF at
# u_ingress/in_data[411], and +16.7 ps with the SDC read again here, where
# the worst hold (-11.2 ps) then equalled the first ECO round's on
# sign-off's extraction. The SDC is therefore read again on the extraction.
read_sdc $::env(FLOW_SDC)
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $output_dir/final_hold.rpt
write_stage_report $output_dir/final.rpt final
set report [open $output_dir/final.rpt a]
puts $report "empty_sites $empty_sites"
close $report
