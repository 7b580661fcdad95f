source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] eco2_procs.tcl]
set output_dir $::env(OUTPUT_DIR)
set clocks_sdc [file join [file dirname [info script]] .. constraints clocks.sdc]
set parasitics_dir [expr {[info exists ::env(ECO2_PARASITICS)] ? $::env(ECO2_PARASITICS) : "$output_dir/eco2_parasitics/parasitics"}]
set input_db [expr {[info exists ::env(ECO2_INPUT)] ? $::env(ECO2_INPUT) : "$output_dir/9_eco.odb"}]
read_db $input_db
set block [ord::get_db_block]

# SECOND ECO ROUND
# The first ECO stage routes every net again from its guides, so its repairs
# were judged on wiring that the final block does not have: in full sign-off
# run 4 the base outline had 85 slew misses (a BUFx10 in u_punt with 122
# loads saw 485 ps) and setup -116.0 ps, against an estimate of -72.3 ps. This
# round reads sign-off's extraction of that final wiring, repairs slew,
# capacitance, setup and hold on it, and then routes only the nets that it
# changed, so that every other net keeps the wiring it was judged on.

read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
set_kit_rc
set_clock_wire_rc
source [file join [file dirname [info script]] routing.tcl]
set_global_routing_layer_adjustment M2-M7 0.25
suppress_message RSZ 104

# SIGN-OFF PARASITICS
# The nets that the repairs change are estimated from their placement. Every
# other net keeps sign-off's extraction.
estimate_parasitics -placement
read_corner_spefs $parasitics_dir/SS.spef $parasitics_dir/FF.spef
# The port budgets follow the registers' mean clock arrival, which the SDC
# measures when it is read: read before the extraction, it took the arrival
# without wires, and the flow saw hold at u_config/table_address[9]/SI from
# scan_in[5] met by 0.6 ps in the narrowed outline where sign-off run 5 read
# -13.8 ps (read after it: -14.3 ps).
read_sdc $::env(FLOW_SDC)
set missing [unannotated_loaded_nets $output_dir/eco2_annotation.rpt]
if {[llength $missing]} {
  error "loaded nets without parasitics in $parasitics_dir: [llength $missing], such as [lindex $missing 0]"
}

# BEFORE THE REPAIR
write_stage_report $output_dir/eco2_before.rpt eco2_before
write_electrical_figures $output_dir/eco2_before.rpt
report_check_types -max_slew -max_capacitance -violators > $output_dir/eco2_before_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $output_dir/eco2_before_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -format end > $output_dir/eco2_before_hold.rpt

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

# PUNT LIST CLOCK GATES
# In sign-off run 5 the punt list select path (g_list[2].list_q into the punt
# macros' write data) missed setup by 16.2 ps at SS, with its clock gate 41 ps
# behind lists 0 and 3 at SS: the tree hangs it one buffer deeper
# (delaybuf_15). The later gates are moved up their buffer chain towards the
# earliest one; the hold that this costs their direct data bits is repaired
# on side branches below. The move is made before the incremental route
# starts, and the changed nets are estimated from their placement.
set report [open $output_dir/eco2_clock_gates.rpt w]
set moved_nets [balance_gate_group $block {^u_punt/g_list\\?\[\d+\\?\]\.u_gate_list/u_icg$} 8.0 $report]
if {[llength $moved_nets]} {
  reannotate_after_moves $parasitics_dir/SS.spef $parasitics_dir/FF.spef $moved_nets $report
}
close $report

# CLOCK GATES WHOSE REGISTERS CAPTURE TOO EARLY
# A gate whose registers capture with less than 10 ps tries later taps
# within 40 um; its registers' launch side keeps 20 ps, the hold of their
# inputs and of its enable at FF may fall to -15 ps, which the hold repair
# below mends, and its clock pin keeps 56 ps of slew at SS. This comes
# before the port register and macro taps, whose moved trunk nets keep their
# placement estimate: on run 20's narrowed first round database the store
# gate read -20.8 ps here (sign-off's extraction) but 10 ps or more after
# those taps, and the round's final estimate read -6.3 ps again. There its
# first later tap (delaynet_20) gave +2.2 ps of capture for -8.1 ps of hold.
set report [open $output_dir/eco2_late_gates.rpt w]
set ::tap_spefs [list $parasitics_dir/SS.spef $parasitics_dir/FF.spef]
set ::tap_changed $moved_nets
lassign [retap_early_gates $block 10.0 20.0 -15.0 56.0 40.0 8 $report] gate_moved_nets gate_touched_nets
close $report

# PORT REGISTERS
# Sign-off run 8 on run 10's narrowed databases read u_ingress/in_valid
# 44.6 ps after the mean at SS (limit 44.4): its leaf, clkbuf_leaf_15, hangs
# one buffer deeper (clkbuf_2_0_0) than its neighbours. A port register more
# than 36 ps late at SS or FF is moved to a leaf within 30 um whose registers
# stand nearer the mean (advance_late_port_registers); the 8 ps left to the
# limit is for the routing of the changed nets. Where that finds no leaf,
# as for a gated register or a leaf whose port registers are all late, the
# subtree moves by its driver's input to an earlier tap of the tree within
# 40 um (retap_port_subtrees). Early port registers move to a later tap in
# the same way: sign-off run 8 on run 10's base databases read 31 port
# registers more than 44.4 ps before the mean at SS, under the split trunks
# and the verdict output gate. Up to release 1.1 a buffer at the subtree's
# driver delayed them, a delay cell in the clock network.
set report [open $output_dir/eco2_port_skew.rpt w]
set port_registers [port_register_pins]
set port_means [list [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
puts $report [format "mean_ps SS %.1f FF %.1f" {*}$port_means]
report_port_skew $port_registers $port_means before $report
lassign [advance_late_port_registers $block $port_registers $port_means 36.0 30.0 $report] port_moved_nets port_touched_nets
set ::tap_changed [concat $::tap_changed $port_moved_nets]
if {[llength $port_touched_nets]} {
  # A move that was put back leaves its nets' pins as the extraction has
  # them: those take sign-off's parasitics again, and only the changed nets
  # the estimate from their placement.
  reannotate_after_moves {*}$::tap_spefs [lsort -unique $::tap_changed] $report
}
lassign [retap_port_subtrees $block $port_registers $port_means 36.0 56.0 40.0 8 $report] \
  subtree_moved_nets subtree_touched_nets
report_port_skew $port_registers $port_means after $report
close $report

# MACROS CLOCKED TOO EARLY FOR THEIR WRITE SIDE
# Their read side keeps 40 ps, the hold of their inputs at FF may fall to
# -15 ps, which the hold repair below mends on side branches, and their
# clock pin keeps 65 ps of slew at SS, about 50 ps at TT where the limit is
# 60. In run 19 a buffer in series before the macro's own clock buffer took
# this offset, a delay cell in the clock network whose input net then broke
# the slew limit in sign-off (clkbuf_macro_12/A, 341.5 ps at SS): the offset
# now comes from a later tap within 40 um.
set report [open $output_dir/eco2_late_macros.rpt w]
lassign [retap_early_macros $block 5.0 40.0 -15.0 65.0 40.0 8 $report] macro_moved_nets macro_touched_nets
close $report

# REPAIR
global_route -start_incremental

# Slow clock leaves, as in the first round, on the final wiring. The wire
# sets most of a long leaf's slew, and one RC set serves every corner, so
# slew at TT is little below that at SS: run 10's narrowed
# u_punt/answer_bytes[20] read 60.8 ps at SS and 60.0 ps at TT in sign-off
# run 8, where the limit of 60 ps holds at TT. With 65 ps at SS this step
# split nothing there; leaves are now split above 56 ps at SS.
split_slow_clock_leaves $block 56.0 clkleaf_eco2 $output_dir/eco2_leaf_split.rpt

# Port registers after the split: early ones behind clock buffers in series,
# late ones whose leaf can go one stage up (eco2_procs.tcl, EARLY PORT
# REGISTERS and PORT REGISTERS AFTER THE LEAF SPLIT). The buffers come
# first: insert_buffer stops on the estimator's state once a pin has been
# moved (EST-0104). The moved leaves' nets, the split's and the buffers'
# new nets, and the nets that those left, then take the estimate from their
# placement, and every other net sign-off's extraction again. The round
# stops where a port register is still over the limit at its own estimate,
# since sign-off would then fail the clocks check: in run 22 the base
# outline went on with the toggle synchronizer's first stage at 51.5 ps.
set port_skew_limit 44.4
set report [open $output_dir/eco2_port_skew_final.rpt w]
report_port_skew $port_registers $port_means after_split $report
delay_early_port_registers $block $port_registers $port_means 36.0 10.0 56.0 6 clkdelay_eco2 $report
set ::tap_changed [concat $::tap_changed \
  [advance_late_port_leaves $block $port_registers $port_means 36.0 56.0 $report]]
set split_changed {}
foreach name [lsort -unique $::split_clock_nets] {
  lappend split_changed $name
  set input [clock_net_input [$block findNet $name]]
  if {$input ne ""} {
    lappend split_changed [[$input getNet] getName]
  }
}
reannotate_after_moves {*}$::tap_spefs [lsort -unique [concat $::tap_changed $split_changed]] $report
set port_worst [report_port_skew $port_registers $port_means final $report]
close $report
if {$port_worst > $port_skew_limit} {
  error [format "port register skew %.1f ps at the round's estimate, over the limit of %.1f ps (eco2_port_skew_final.rpt)" \
    $port_worst $port_skew_limit]
}

# Registers below a clock net that this round changed (the taps above and
# the split leaves) take 8 ps more hold uncertainty for the hold repair
# below (widen_hold_below_changed_nets, with run 20's -6.4 ps).
set report [open $output_dir/eco2_moved_hold.rpt w]
widen_hold_below_changed_nets $block [concat $::tap_changed $::split_clock_nets] \
  [sdc_hold_uncertainty $clocks_sdc] 8.0 $report
close $report

# The new buffers' wires are estimated from their placement, and a net that
# the round leaves alone can gain capacitance from the new wires beside it,
# so slew repair keeps a fifth of the limit in hand. With a tenth, run 13's
# base outline left u_parser/_1370_ (NOR2x1) driving item_session_id[2]
# over 109 um of unchanged wire to place11875/A at 287 ps in the round's
# extraction; after the round's route sign-off read 24.5 fF on that net in
# place of 20.8 fF and 329.9 ps against the limit of 320 ps. With a fifth,
# run 13's first round databases took 194 buffers (base) and 220 (narrowed)
# in place of 42 and 70, and the round's estimate of setup stayed at +10.5
# and +2.3 ps.
repair_design -slew_margin 20 -cap_margin 10 -verbose
set report [open $output_dir/eco2_far_slew.rpt w]
repair_far_load_slew $block 300.0 $report
close $report
# Setup is repaired by Vt swaps alone, which keep every wire and its
# extraction. repair_timing -setup is not run here: in run 7 it took the
# estimate from -14.1 to -7.9 ps and sign-off then read -16.2 ps on the same
# punt path; on run 7's first round database with the gate move above, it
# took the estimate from -10.7 to -19.4 ps (a resized driver's net, estimated
# again, lost 12 ps at the state macros). On run 8's first round database
# the swaps took -18.7 to -9.7 ps with 76 cells. Paths within 15 ps are
# swapped: the incremental route moved paths by up to 8 ps from this
# estimate in run 9 (base: u_lookup/key[43], not swapped with 5 ps or more
# in hand, read 0.0 ps routed; narrowed: state macro 0's addr_in[9], +5.6 ->
# -2.1 ps). SLVT stays far below its limit of 25% of the cells.
set report [open $output_dir/eco2_vt_swaps.rpt w]
swap_vt_on_failing_paths $block 15.0 3000 $report
close $report
allow_delay_cells 1
set report [open $output_dir/eco2_side_hold.rpt w]
repair_hold_side_branches $block 5.0 10.0 sidehold $report
close $report
repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose
allow_delay_cells 0
# The worst setup endpoints after every repair, at the round's estimate.
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -format end > $output_dir/eco2_repaired_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap} -digits 1 >> $output_dir/eco2_repaired_endpoints.rpt

write_stage_report $output_dir/eco2_repaired.rpt eco2_repaired
write_electrical_figures $output_dir/eco2_repaired.rpt

legalize_changed_cells $block $cells_before

# NETS WITH ROUTE MARKERS
# A marker that the first round's route left names its nets, which lose their
# wires here and are routed again with this round's changes, and so do the
# signal nets whose global-route guides reach within 0.5 um of it, clock nets
# aside. Release 1.1's clean build (run 12) left one in the base outline
# through all 64 passes: a Lef58EolKeepOut on M4 between the end of a state
# memory pin via's bar and another address net's via just beyond it, on S2's
# pin row, and it came back between the same two nets when only they were
# cleared. A source that names no net of the database stops the stage.
set marked_nets {}
set marker_boxes {}
set dbu [$block getDbUnitsPerMicron]
set drc_file [open $output_dir/eco_drc.rpt]
while {[gets $drc_file line] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      if {[$block findNet $name] eq "NULL"} {
        error "eco_drc.rpt names net $name, which is not in the database"
      }
      dict set marked_nets $name 1
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend marker_boxes [lmap value [list [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] {
      expr {round($value * $dbu)}
    }]
  }
}
close $drc_file
set named [dict size $marked_nets]
if {[llength $marker_boxes]} {
  foreach net [signal_nets $block] {
    if {[$net getSigType] eq "CLOCK" || [dict exists $marked_nets [$net getName]]} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach window $marker_boxes {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          dict set marked_nets [$net getName] 1
          break
        }
      }
      if {[dict exists $marked_nets [$net getName]]} break
    }
  }
}
puts "eco2: [llength $marker_boxes] first-round route markers; $named nets named, [dict size $marked_nets] cleared with those near them"

# CHANGED CELLS AND NETS
# A net whose pins changed, or that touches a new, moved or resized cell,
# loses its wires and is routed again. A Vt swap keeps every pin shape. So
# does a net that a route marker names (above).
set changed_cells {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed_cells $name 1
  } elseif {[cell_state $inst] ne [dict get $cells_before $name]} {
    incr resized
    dict set changed_cells $name 1
  } elseif {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    incr swapped
  }
}
set removed [llength [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
set rerouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [net_pins $net] ne [dict get $nets_before $name]
                      || [dict exists $marked_nets $name]}]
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
if {$removed} {
  error "the second ECO round removed $removed cells; it is meant to add and resize only"
}

global_route -end_incremental

set report [open $output_dir/eco2_changes.rpt w]
puts $report "cells_added $added"
puts $report "cells_resized $resized"
puts $report "cells_vt_swapped $swapped"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "nets_with_route_markers [dict size $marked_nets]"
foreach name [lsort [dict keys $changed_cells]] {
  puts $report "cell $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $rerouted] {
  puts $report "net $name"
}
close $report

# The changed nets are routed in a session of their own (eco2_route.tcl),
# which may have to clear more nets (DRT-1231) and start again.
mark_split_clock_nets $block
global_connect
write_db $output_dir/9_eco2_unrouted.odb
file delete -force $output_dir/eco2_retry_nets.txt
set counts [open $output_dir/eco2_counts.tcl w]
puts $counts "set eco2_counts {cells_added $added cells_resized $resized cells_vt_swapped $swapped nets_rerouted [llength $rerouted]}"
close $counts
