source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set output_dir $::env(OUTPUT_DIR)
set parasitics_dir $::env(ECO_PARASITICS)
read_db $output_dir/8_route.odb
set block [ord::get_db_block]

# NET AND CELL NAMES
# The tree builder escapes the slashes of names that it derives from a kept
# module (clone_1_u_parser\/u_gate_parse\/u_icg and about 2,260 more), and
# read_spef matches none of them. Sign-off extracts from a copy with plain
# names, so they are renamed the same way here, and 9_eco.odb keeps them.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]
set_global_routing_layer_adjustment M2-M7 0.25

# The unused SRAM outputs drive nets without loads.
suppress_message RSZ 104

source [file join [file dirname [info script]] eco_procs.tcl]

# SIGN-OFF PARASITICS
# The nets that the repairs change are estimated from their placement. Every
# other net keeps sign-off's extraction, which replaces the estimate here.
# With the global route stage's guides as the estimate, repair_design stopped
# on a net whose guide reached one of its two pins (RSZ-0074).
estimate_parasitics -placement

read_corner_spefs $parasitics_dir/SS.spef $parasitics_dir/FF.spef
# The port budgets follow the registers' mean clock arrival, which the SDC
# measures when it is read, so it is read after the extraction. Read before
# it, on release 1.1's base layout, hold from hdr_data[53] read +26.2 ps
# against sign-off's +17.4 ps (+17.6 ps when read after).
read_sdc $::env(FLOW_SDC)
set missing [unannotated_loaded_nets $output_dir/eco_annotation.rpt]
if {[llength $missing]} {
  error "loaded nets without parasitics in $parasitics_dir: [llength $missing], such as [lindex $missing 0]"
}

# BEFORE THE REPAIR
write_stage_report $output_dir/eco_before.rpt eco_before
write_electrical_figures $output_dir/eco_before.rpt
report_check_types -max_slew -max_capacitance -violators > $output_dir/eco_before_electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $output_dir/eco_before_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
  -format end > $output_dir/eco_before_hold.rpt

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

# HOLD BUFFERS ON FAILING SETUP PATHS
# Hold repair ahead of routing works from estimated parasitics and pads some
# paths that the routed block does not need padded. In sign-off run 3 the
# worst setup path, from u_lookup/key[54] to lk_hit (-52.2 ps at SS), held four
# HB4 hold buffers, 326 ps at SS, whose hold slack at FF was 28 to 64 ps. A
# buffer that hold repair added (named hold*) on the worst path of a failing
# setup endpoint is taken out where its hold slack at FF exceeds its own fast
# delay by 10 ps. Hold repair below puts back whatever is then missing.
# This runs before the router's incremental mode, which stops on a net that a
# removal merges (GRT-0703, no segment at the new pin): the merged net loses
# its wires and guides here, and is routed anew as a changed net.
proc hold_buffers_on_failing_paths {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[regexp {(^|/)hold\d+$} $name] && [regexp {^(HB|BUF)} [get_property [$pin instance] ref_name]]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

set hold_report [open $output_dir/eco_hold_buffers.rpt w]
set hold_removed 0
set merged_nets {}
for {set round 0} {$round < 4} {incr round} {
  set removed_now 0
  foreach name [hold_buffers_on_failing_paths] {
    # The buffer's hold slack is its output pin's slack_min. A path search
    # through the pin gave 11 to 36 ps less in a trial on route 5, but it
    # leaves the pin constrained for good, and remove_buffers then refuses
    # the buffer (RSZ-0097). The removals can therefore leave hold misses,
    # which the hold repair below mends where setup allows.
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set slack [get_property $output slack_min]
    if {$slack eq "INF"} continue
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay < 10.0} continue
    set count [llength [$block getInsts]]
    set buffer [$block findInst $name]
    set net_names [list [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL" || [llength [$block getInsts]] != $count - 1} {
      error "remove_buffers $name changed [expr {$count - [llength [$block getInsts]]}] cells"
    }
    set kept_net NULL
    foreach net_name $net_names {
      if {[$block findNet $net_name] ne "NULL"} {
        set kept_net [$block findNet $net_name]
      }
    }
    if {$kept_net eq "NULL"} {
      error "neither net of $name is left after its removal"
    }
    if {[$kept_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$kept_net getWire]
    }
    $kept_net clearGuides
    dict set merged_nets [$kept_net getName] 1
    puts $hold_report [format "round %d removed %s hold_slack_ps %.1f fast_delay_ps %.1f" $round $name $slack $delay]
    incr removed_now
  }
  incr hold_removed $removed_now
  if {!$removed_now} break
}
puts $hold_report "hold_buffers_removed $hold_removed"

# HOLD BUFFERS WITH ROOM
# Hold repair at the clock tree and global route stages works from estimated
# parasitics and a tree that later stages still change. On release 1.1's base
# layout the clock tree stage's hold slack at each hold buffer read 22.9 ps
# below sign-off's (median, with a tenth of them 6.7 ps or more above it), and
# 3,885 of its 5,859 hold buffers each had at least 10 ps more hold slack at FF
# than their own delay. Such buffers are taken out here in rounds, on
# sign-off's extraction. Within a round no two removed buffers lie on one
# path: each buffer claims the timing endpoints that it reaches, and one whose
# endpoints are already claimed waits for the next round. Removal one at a
# time took two seconds a buffer. Hold repair below puts back what is missing.
proc reached_endpoints {inst} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set found port:[$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set found [$load getName]/[[$iterm getMTerm] getName] 1
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc hold_buffer_room {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  set arrivals [list [get_property $output arrival_min_rise] [get_property $input arrival_min_rise] \
    [get_property $output arrival_min_fall] [get_property $input arrival_min_fall]]
  if {$slack eq "INF" || [lsearch -glob $arrivals *INF] >= 0} {
    return ""
  }
  lassign $arrivals output_rise input_rise output_fall input_fall
  return [expr {$slack - min($output_rise - $input_rise, $output_fall - $input_fall)}]
}

set refused {}
for {set round 0} {$round < 20} {incr round} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold\d+$} $name] || [dict exists $refused $name]} continue
    set room [hold_buffer_room $name]
    if {$room ne "" && $room >= 10.0} {
      lappend candidates [list $room $name]
    }
  }
  set claimed {}
  set chosen {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set name [lindex $candidate 1]
    set endpoints [reached_endpoints [$block findInst $name]]
    set free 1
    foreach endpoint $endpoints {
      if {[dict exists $claimed $endpoint]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    foreach endpoint $endpoints {
      dict set claimed $endpoint 1
    }
    set buffer [$block findInst $name]
    dict set chosen $name [list [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
  }
  if {[dict size $chosen] < 10} break
  set count [llength [$block getInsts]]
  remove_buffers {*}[dict keys $chosen]
  set removed_now 0
  dict for {name net_names} $chosen {
    if {[$block findInst $name] ne "NULL"} {
      dict set refused $name 1
      continue
    }
    incr removed_now
    foreach net_name $net_names {
      set kept_net [$block findNet $net_name]
      if {$kept_net eq "NULL"} continue
      if {[$kept_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$kept_net getWire]
      }
      $kept_net clearGuides
      dict set merged_nets $net_name 1
    }
  }
  if {[llength [$block getInsts]] != $count - $removed_now} {
    error "remove_buffers changed [expr {$count - [llength [$block getInsts]]}] cells for $removed_now hold buffers"
  }
  puts $hold_report [format "room round %d candidates %d removed %d refused %d" $round [llength $candidates] \
    $removed_now [expr {[dict size $chosen] - $removed_now}]]
  incr hold_removed $removed_now
}
puts $hold_report "hold_buffers_removed_total $hold_removed"
close $hold_report

# REPAIR
# The router tracks every net that the repairs and the legalization change.
global_route -start_incremental

# SLOW CLOCK PINS
# A leaf that routing made slower than the tree's estimate is split here
# where a register or clock gate sees more than 65 ps of slew at SS (clock
# pins may see 60 ps at TT). A sink alone on a trunk net, such as the core
# reset synchronizer's first stage (146 ps at TT in sign-off run 3), gets a
# buffer beside it.
split_slow_clock_leaves $block 65.0 clkleaf_eco $output_dir/eco_leaf_split.rpt

repair_design -verbose

# Buffer removal is left out. In a trial on this block it took out 70
# buffers, among them slew buffers, and left 11 pins over the slew limit.
# Every failing endpoint is worked on, not only the worst fifth.
repair_timing -setup -skip_buffer_removal -repair_tns 100 -verbose

allow_delay_cells 1
repair_timing -hold -hold_margin 5 -verbose
allow_delay_cells 0

# The repaired nets are estimated from their placement.
write_stage_report $output_dir/eco_repaired.rpt eco_repaired
write_electrical_figures $output_dir/eco_repaired.rpt

# LEGALIZATION
# Only new cells and cells of another footprint may move. They keep one site
# clear on either side, which was tried against the DRT-1231 stops of run 6.
# It did not avoid them: the pin that stopped the base outline's route had no
# new neighbour in its row.
legalize_changed_cells $block $cells_before

# CHANGED CELLS AND NETS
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

# MERGED NETS
# The router routes only nets that are created or changed while it tracks
# them, and a merged net that is merely reconnected was left without guides.
# Each merged net's pins therefore move to a new net of the same name, once
# the repairs (which estimate the merged nets from their placement) are done.
# A net that a later removal merged into another is gone, and the other net
# is in the list.
foreach name [dict keys $merged_nets] {
  set old_net [$block findNet $name]
  if {$old_net eq "NULL"} continue
  $old_net rename ${name}_merged
  set net [odb::dbNet_create $block $name]
  $net setSigType [$old_net getSigType]
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $old_net
}

global_route -end_incremental

set report [open $output_dir/eco_changes.rpt w]
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_vt_swapped $swapped"
puts $report "nets_rerouted [llength $rerouted]"
foreach name [lsort [dict keys $changed_cells]] {
  puts $report "cell $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $rerouted] {
  puts $report "net $name"
}
close $report

# DETAILED ROUTE
# Every signal wire is removed and the block is routed from its guides in a
# session of its own (eco_route.tcl), as in the route stage. An incremental
# route of the changed nets stopped on a pin without an access point
# (DRT-1231) in every ECO run of the base outline, on header buffer scan pins
# of nets that the ECO had not touched, and a full reroute in the same
# session did not settle (1,592 markers after 64 iterations in run 6).
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
mark_split_clock_nets $block
global_connect
write_db $output_dir/9_eco_unrouted.odb
set counts [open $output_dir/eco_counts.tcl w]
puts $counts "set added $added"
puts $counts "set removed $removed"
puts $counts "set resized $resized"
puts $counts "set swapped $swapped"
puts $counts "set rerouted_count [llength $rerouted]"
close $counts
