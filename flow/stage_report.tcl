# STAGE FIGURES
# One line per figure, times in ps. Hold buffers are the repair's own
# instances (hold and a number, at any level of the hierarchy), and those at
# macro inputs lead through such buffers only to an SRAM pin.
proc slack_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

proc macro_input_pins {} {
  set macros [get_cells -filter "ref_name =~ fakeram7_*"]
  return [get_pins -of_objects $macros -filter "direction == input && name != clk"]
}

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc feeds_macro {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return 1
      }
      if {[is_hold_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc clock_latencies {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $times
}

proc macro_clock_latencies {corner} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival core_clk $corner]} {
      lappend times [sta::time_sta_ui [dict get $arrival core_clk $corner]]
    }
  }
  return $times
}

proc write_stage_report {path stage} {
  set report [open $path w]
  puts $report "stage $stage"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report "${corner}_wns_ps [slack_ps [sta::worst_slack_scene $scene max]]"
    puts $report "${corner}_tns_ps [slack_ps [sta::total_negative_slack_scene_cmd $scene max]]"
    puts $report "${corner}_hold_wns_ps [slack_ps [sta::worst_slack_scene $scene min]]"
    puts $report "${corner}_hold_tns_ps [slack_ps [sta::total_negative_slack_scene_cmd $scene min]]"
  }
  puts $report "setup_violations [sta::endpoint_violation_count max]"
  puts $report "hold_violations [sta::endpoint_violation_count min]"

  set setup_worst 1e9
  set hold_worst 1e9
  set hold_failing 0
  foreach pin [macro_input_pins] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "INF" && $setup < $setup_worst} {
      set setup_worst $setup
    }
    if {$hold ne "INF" && $hold < $hold_worst} {
      set hold_worst $hold
    }
    if {$hold ne "INF" && $hold < 0} {
      incr hold_failing
    }
  }
  puts $report [format "macro_input_setup_wns_ps %.1f" $setup_worst]
  puts $report [format "macro_input_hold_wns_ps %.1f" $hold_worst]
  puts $report "macro_input_hold_violations $hold_failing"

  foreach corner {slow fast} {
    set times [clock_latencies core_clk $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "${corner}_insertion_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
    puts $report [format "${corner}_insertion_mean_ps %.1f" $mean]
    puts $report [format "${corner}_insertion_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
    set times [macro_clock_latencies $corner]
    if {[llength $times]} {
      puts $report [format "${corner}_macro_clock_min_ps %.1f" [tcl::mathfunc::min {*}$times]]
      puts $report [format "${corner}_macro_clock_max_ps %.1f" [tcl::mathfunc::max {*}$times]]
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_buffers 0
  set at_macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [regexp {^(FILLER|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[is_hold_buffer $inst]} {
      incr hold_buffers
      if {[feeds_macro $inst]} {
        incr at_macros
      }
    }
  }
  set core [$block getCoreArea]
  puts $report "cells $cells"
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "core_area_um2 %.1f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
  puts $report "hold_buffers $hold_buffers"
  puts $report "hold_buffers_at_macro_inputs $at_macros"
  close $report
}
