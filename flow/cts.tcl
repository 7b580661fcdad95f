source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/5_detail_place.odb
read_corner_liberty
set_kit_dont_use
read_sdc $::env(FLOW_SDC)
set_kit_rc
set_clock_wire_rc
source [file join [file dirname [info script]] routing.tcl]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their flops, and hold repair at their inputs would then run out
# of room. Their clock pins are taken off here and joined to the register tree
# once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# CLOCK TREE
# Levels are balanced across the 65 clock gates and their 5 clones from
# placement, so that gated and free registers are clocked together. The tree gets no non-default rule, since
# with one the repair after the tree can stop on ODB-0445. Dummy loads are
# left out because with two corners loaded the tree builder finds no master
# for them (CTS-0118). Leaf clusters are kept to 12 sinks within 30 um: with
# the default 20 sinks in 50 um, leaf nets in the bank rows reached 143 ps of
# slew at SS, where clock pins may see 60 ps at the typical corner.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the ungated tree, each with its driver's place and latency at the
# slow corner. A macro is never hung below a clock gate.
proc ungated_nets {block root} {
  set found {}
  set nets [list [$block findNet $root]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$iterm getName]]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set latency [sta::time_sta_ui [dict get [lindex [dict values $arrival] 0] slow]]
        set points [lmap other [$net getITerms] {lrange [$other getAvgXY] 1 2}]
        lappend found [list $net {*}[lrange [$iterm getAvgXY] 1 2] $latency $points]
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Register clock pins with their place and latency at the slow corner.
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      lappend found [list {*}[lrange [$iterm getAvgXY] 1 2] [sta::time_sta_ui [dict get $corners slow]]]
    }
  }
  return $found
}

# Register clock latencies at the slow corner, by instance name.
proc register_latency_by_name {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return $found
}

# The macros' clock latencies at the slow corner, by instance name.
proc macro_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] \
      [sta::time_sta_ui [dict get [lindex [dict values $arrival] 0] slow]]
  }
  return $found
}

# The ungated net within reach whose latency, plus the buffer, comes nearest
# the goal. A net is as near as its nearest pin, where the router will join
# the macro's branch. Only nets within 40 um are taken where there are any,
# because a long branch to a macro slows the edge on every pin of its net.
proc net_distance {points x y} {
  set nearest -1
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc choose_net {candidates x y goal} {
  set near {}
  foreach candidate $candidates {
    set distance [net_distance [lindex $candidate 4] $x $y]
    if {$distance <= 40000} {
      lappend near [list $distance $candidate]
    }
  }
  if {![llength $near]} {
    set near [lmap candidate $candidates {list [net_distance [lindex $candidate 4] $x $y] $candidate}]
  }
  set best ""
  set best_cost -1
  foreach entry $near {
    lassign $entry distance candidate
    set latency [lindex $candidate 3]
    set cost [expr {abs($latency + 0.0004 * $distance - $goal) + 0.0002 * $distance}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best [list {*}[lrange $candidate 0 3] $distance]
      set best_cost $cost
    }
  }
  return $best
}

# A clock cell put in front of one load pin, on a net of its own.
proc insert_clock_cell {block load master name x y} {
  set net [$load getNet]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$net ne "NULL"} {
    $load disconnect
    [$cell findITerm A] connect $net
  }
  [$cell findITerm Y] connect $output
  $load connect $output
  return $cell
}

# Each macro gets a buffer of its own at its clock pin, so that its wire loads
# no leaf of the tree. Its target is the median latency of the registers that
# launch into it and capture from it, so that a macro is clocked together
# with its own registers. A state macro takes its launching registers alone,
# because the session update loop into its write pins is the block's slowest
# path, and with all its registers it was clocked 110 ps before the loop. A
# punt macro also takes its launching registers alone (below).
# The 200 registers closest to the pin only serve a
# macro without such registers. With the 200 closest alone, the state macros
# were clocked 150 ps before the session flops that write them. The wire
# delay is only estimated here, so the buffer first joins a net that should
# reach the pin about 40 ps early, and the choice is corrected below.
#
# The punt macros are written from a register stage (store_data) with no
# logic in between, so their write pins see the flops' clock-to-output alone,
# about 30 ps at FF, against the macro's hold of 50 ps plus the 8 ps of hold
# uncertainty. They are clocked about 28 ps at FF ahead of their registers,
# 45 ps at SS where the tree's delays are 1.5 times those at FF, so that
# those pins need no hold cells. Their read side, about 300 ps within the
# cycle at SS, only gains from it.
set punt_macro_lead 45.0
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set registers [register_latencies]
set latency_of [register_latency_by_name]
set own_count {}
set macros {}
foreach root [lsort -unique [dict values $macro_clocks]] {
  set candidates [ungated_nets $block $root]
  dict for {name net} $macro_clocks {
    if {$net ne $root} continue
    set iterm [[$block findInst $name] findITerm clk]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set nearest [lrange [lsort -real -index 0 [lmap register $registers {
      lassign $register register_x register_y latency
      list [expr {abs($register_x - $x) + abs($register_y - $y)}] $latency
    }]] 0 199]
    set latencies [lsort -real [lmap register $nearest {lindex $register 1}]]
    set launching {}
    foreach pin [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        set register [get_full_name [$pin instance]]
        if {[dict exists $latency_of $register]} {
          dict set launching $register [dict get $latency_of $register]
        }
      }
    }
    set own $launching
    foreach pin [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        set register [get_full_name [$pin instance]]
        if {[dict exists $latency_of $register]} {
          dict set own $register [dict get $latency_of $register]
        }
      }
    }
    set macro_master [[[$block findInst $name] getMaster] getName]
    if {$macro_master in {fakeram7_2048x39 fakeram7_64x256} && [dict size $launching]} {
      set own $launching
    }
    if {[dict size $own]} {
      set latencies [lsort -real [dict values $own]]
    }
    set target [lindex $latencies [expr {[llength $latencies] / 2}]]
    if {$macro_master eq "fakeram7_64x256"} {
      set target [expr {$target - $punt_macro_lead}]
    }
    dict set own_count $name [dict size $own]
    set choice [choose_net $candidates $x $y [expr {$target - 40.0}]]
    set index [dict size $macros]
    set candidates_of($name) $candidates
    set buffer [insert_clock_cell $block $iterm $macro_buffer clkbuf_macro_$index $x $y]
    [$buffer findITerm A] connect [lindex $choice 0]
    dict set macros $name [list $buffer $x $y $target $choice 0]
  }
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# LONG TRUNK NETS
# repair_clock_nets breaks a long net of the built tree with a repeater, but
# leaves the repeater's own net long: in run 8 the base outline's wire17565
# (a BUFx16f) drove eleven BUFx24 leaf buffers and three macro buffers spread
# over 120 um (59 ps of wire at this estimate, 143 ps from it to the far
# leaf's output in sign-off run 6), and its far leaves gave the port skew miss
# of 68.4 ps; in the narrowed outline the same kind of net (wire14727) left
# u_session/refresh_valid[3] clocked 189 ps after state macro 0. Wire delay
# grows with the square of the length, so a net whose far load sees more than
# 30 ps of wire gets its loads grouped by place (40 um across at most), and
# every group away from the driver gets a BUFx16f at its centre: the long
# wire then carries one buffer input in place of many.
proc clock_pin_arrival {iterm} {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {$arrival eq ""} {
    return 0.0
  }
  return $arrival
}

proc long_clock_nets {block limit} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set start [clock_pin_arrival $driver]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set worst [expr {max($worst, [clock_pin_arrival $iterm] - $start)}]
    }
    if {$worst > $limit} {
      lappend found [list $net $driver $worst]
    }
  }
  return $found
}

proc split_long_trunks {block limit span report} {
  set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set count 0
  foreach entry [long_clock_nets $block $limit] {
    lassign $entry net driver worst
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
    set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm
    }]]
    # Groups along x, each at most span across in x and y.
    set groups {}
    set group {}
    foreach load $loads {
      lassign $load x y
      if {[llength $group]} {
        set xs [lmap member $group {lindex $member 0}]
        set ys [lmap member $group {lindex $member 1}]
        if {$x - [tcl::mathfunc::min {*}$xs] > $span
            || max($y, [tcl::mathfunc::max {*}$ys]) - min($y, [tcl::mathfunc::min {*}$ys]) > $span} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $load
    }
    lappend groups $group
    set made 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set size [llength $group]
      set centre_x [expr {$sum_x / $size}]
      set centre_y [expr {$sum_y / $size}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {$size < 2 || $distance < $span / 2} {
        puts $report [format "%s group loads %d distance_um %.1f kept" [$net getName] $size [expr {$distance / 1000.0}]]
        continue
      }
      set name clktrunk_${count}_$made
      set cell [odb::dbInst_create $block $buffer $name]
      $cell setLocation $centre_x $centre_y
      $cell setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $output
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $output
      }
      puts $report [format "%s group loads %d distance_um %.1f buffer %s" [$net getName] $size \
        [expr {$distance / 1000.0}] $name]
      incr made
    }
    puts $report [format "%s driver %s wire_ps %.1f loads %d buffers %d" [$net getName] \
      [[$driver getInst] getName] $worst [llength $loads] $made]
    incr count
  }
  return $count
}

set trunk_report [open $output_dir/cts_trunk_split.rpt w]
if {[split_long_trunks $block 30.0 40000 $trunk_report]} {
  estimate_parasitics -placement
  foreach entry [long_clock_nets $block 30.0] {
    lassign $entry net driver worst
    puts $trunk_report [format "after %s wire_ps %.1f" [$net getName] $worst]
  }
}

# REPEATER BRANCHES
# The tree builder balances its own levels, and the repeaters that
# repair_clock_nets and the split above add come on top: at this estimate
# the base outline's u_punt and u_config port registers behind wire17569 and
# clktrunk_4_0 were clocked 85 ps after the registers of the repeater's
# sibling leaves. A repeater whose registers are clocked more than tolerance
# after the mean of its tree's registers is joined to the net one buffer
# further up, and kept there only where that brings it nearer the mean.
proc clock_sink_arrivals {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDFH|DFF|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [clock_pin_arrival $iterm]
      }
    }
  }
  return $found
}

proc mean_of {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The net at the top of a repeater's buffer chain: the clock root's net, or
# a clock gate's output.
proc clock_tree_top {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set up [[[$driver getInst] findITerm A] getNet]
    if {$up eq "NULL"} {
      return $net
    }
    set net $up
  }
}

# How much later the repeater's registers are clocked than all the registers
# (and clock gates) of its tree, from the root or from its clock gate.
proc repeater_lateness {repeater} {
  set own [mean_of [clock_sink_arrivals [[$repeater findITerm Y] getNet]]]
  set all [mean_of [clock_sink_arrivals [clock_tree_top [[$repeater findITerm A] getNet]]]]
  if {$own eq "" || $all eq ""} {
    return ""
  }
  return [expr {$own - $all}]
}

proc balance_repeater_branches {block tolerance report} {
  set moved 0
  for {set round 0} {$round < 3} {incr round} {
    set round_moved 0
    foreach inst [$block getInsts] {
      if {![regexp {^(wire\d+|clktrunk_\d+_\d+)$} [$inst getName]]} continue
      # Clock repeaters only: the placement's own long-wire buffers share
      # the name.
      set input [$inst findITerm A]
      if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
      set late [repeater_lateness $inst]
      if {$late eq "" || $late <= $tolerance} continue
      set input [$inst findITerm A]
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        puts $report [format "%s late_ps %.1f no buffer above" [$inst getName] $late]
        continue
      }
      set up_net [[[$driver getInst] findITerm A] getNet]
      if {$up_net eq "NULL" || [$up_net getSigType] ne "CLOCK"} continue
      $input disconnect
      $input connect $up_net
      estimate_parasitics -placement
      set after [repeater_lateness $inst]
      if {$after eq "" || abs($after) >= abs($late)} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        puts $report [format "%s late_ps %.1f on %s would be %s: kept on %s" [$inst getName] $late \
          [$up_net getName] [expr {$after eq "" ? "unknown" : [format %.1f $after]}] [$net getName]]
        continue
      }
      puts $report [format "%s late_ps %.1f moved from %s to %s late_ps %.1f" [$inst getName] $late \
        [$net getName] [$up_net getName] $after]
      incr moved
      incr round_moved
    }
    if {!$round_moved} break
  }
  puts $report "repeaters_moved $moved"
  return $moved
}

balance_repeater_branches $block 20.0 $trunk_report
close $trunk_report

# The delay from a net to the macro's pin depends on the branch that the net
# needs, so each macro tries the five nets within reach that should come
# nearest its target after the first choice's delay, all macros at once, and
# keeps the one that the estimate puts nearest. The first choice is kept as
# the net that the buffer is on now, since repair_clock_nets may have put a
# repeater between it and the net first chosen. No cell is put in front of a
# macro's buffer for delay alone. A correction of the first choice by its own
# delay alone put the punt macros 62 ps late and hold repair then padded
# their write data.
#
# Where no net within 40 um comes within 10 ps of the goal, up to three nets
# between 40 and 60 um, nearest the goal, are tried as well: in run 20's
# base outline punt macro 0 had none near enough, was clocked 55 ps after
# its target, and took 697 hold cells at its write pins, while punt macro 1,
# 15 um away, reached its target on a net 29 um from its own pin. Such a
# farther net is kept only where the macro buffer's input slew at SS stays
# within macro_input_slew. That pin is no clock pin of a register or macro
# (sign-off holds those to 60 ps at TT) and its buffer restores the edge;
# 80 ps is a quarter of Liberty's 320 ps. In this stage's trials on run 20's
# base placement, punt macro 0 came within 8 ps of its target on a net
# between 40 and 60 um away, where its buffer's input saw 61 ps.
set macro_input_slew 80.0

proc trial_nets {candidates x y goal count} {
  set near {}
  set ring {}
  set close_enough 0
  foreach candidate $candidates {
    set distance [net_distance [lindex $candidate 4] $x $y]
    set miss [expr {abs([lindex $candidate 3] - $goal)}]
    if {$distance <= 40000} {
      lappend near [list $miss $candidate]
      if {$miss <= 10.0} {
        set close_enough 1
      }
    } elseif {$distance <= 60000} {
      lappend ring [list $miss $candidate]
    }
  }
  if {![llength $near]} {
    set near [lmap candidate $candidates {list [expr {abs([lindex $candidate 3] - $goal)}] $candidate}]
    set ring {}
  }
  # Each net comes back with a flag: 1 for a farther one.
  set chosen [lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]] {
    list {*}[lindex $entry 1] 0
  }]
  if {!$close_enough} {
    foreach entry [lrange [lsort -real -index 0 $ring] 0 2] {
      lappend chosen [list {*}[lindex $entry 1] 1]
    }
  }
  return $chosen
}

set initial [macro_latencies]
set trials {}
set best {}
dict for {name macro} $macros {
  lassign $macro buffer x y target choice pads
  set offset [expr {[dict get $initial $name] - [lindex $choice 3]}]
  set current [[$buffer findITerm A] getNet]
  dict set best $name [list [expr {abs([dict get $initial $name] - $target)}] [list $current {*}[lrange $choice 1 end]]]
  set trial_list [trial_nets $candidates_of($name) $x $y [expr {$target - $offset}] 6]
  # Five near nets and up to three farther ones.
  set near_others {}
  set far_others {}
  foreach candidate $trial_list {
    if {[lindex $candidate 0] eq [lindex $choice 0]} continue
    if {[lindex $candidate 5]} {
      lappend far_others $candidate
    } else {
      lappend near_others $candidate
    }
  }
  dict set trials $name [concat [lrange $near_others 0 4] $far_others]
}
set trial_report [open $output_dir/cts_macro_trials.rpt w]
for {set trial 0} {$trial < 8} {incr trial} {
  set tried {}
  dict for {name macro} $macros {
    set candidate [lindex [dict get $trials $name] $trial]
    if {$candidate eq ""} continue
    set buffer [lindex $macro 0]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidate 0]
    dict set tried $name $candidate
  }
  if {![dict size $tried]} break
  estimate_parasitics -placement
  set measured [macro_latencies]
  dict for {name candidate} $tried {
    set error [expr {abs([dict get $measured $name] - [lindex [dict get $macros $name] 3])}]
    set input_slew [get_property [get_pins [[lindex [dict get $macros $name] 0] getName]/A] slew_max]
    puts $trial_report [format "trial %d %s %s latency_ps %.1f target_ps %.1f buffer_input_slew_ps %.1f" $trial $name \
      [[lindex $candidate 0] getName] [dict get $measured $name] [lindex [dict get $macros $name] 3] $input_slew]
    if {$error < [lindex [dict get $best $name] 0] && (![lindex $candidate 5] || $input_slew <= $macro_input_slew)} {
      lassign [dict get $macros $name] buffer x y
      dict set best $name [list $error [list {*}[lrange $candidate 0 3] [net_distance [lindex $candidate 4] $x $y]]]
    }
  }
}
close $trial_report
dict for {name macro} $macros {
  lassign $macro buffer x y target choice pads
  set choice [lindex [dict get $best $name] 1]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $choice 0]
  dict set macros $name [list $buffer $x $y $target $choice 0]
}
estimate_parasitics -placement
set first [macro_latencies]
set achieved $first

set hung_report [open $output_dir/cts_macro_clocks.rpt w]
dict for {name macro} $macros {
  lassign $macro buffer x y target choice pads
  lassign $choice net net_x net_y latency distance
  puts $hung_report [format "%s %s registers %d distance_um %.1f net_ps %.1f target_ps %.1f first_ps %.1f latency_ps %.1f" \
    $name [$net getName] [dict get $own_count $name] [expr {$distance / 1000.0}] $latency $target \
    [dict get $initial $name] [dict get $achieved $name]]
}
close $hung_report

# SLOW LEAVES
# A leaf whose wire still gives a register clock pin more than 65 ps of slew
# at SS (about 50 ps at TT, where the limit is 60) is split: its sinks are
# grouped by place, six to a group, and each group gets a buffer of its own.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 65.0} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set slow_nets [$net getName] $net
    }
  }
}
set split_report [open $output_dir/cts_leaf_split.rpt w]
set split 0
dict for {net_name net} $slow_nets {
  set sinks [clock_sinks $net]
  if {[llength $sinks] < 2} continue
  set sinks [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set groups [expr {int(ceil([llength $sinks] / 6.0))}]
  set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    if {![llength $members]} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lrange [[lindex $member 1] getAvgXY] 1 2] member_x member_y
      incr sum_x $member_x
      incr sum_y $member_y
    }
    set count [llength $members]
    set name clkleaf_${split}_$group
    set cell [odb::dbInst_create $block $leaf_buffer $name]
    $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts $split_report "$net_name sinks [llength $sinks] buffers $groups"
  incr split
}
close $split_report
estimate_parasitics -placement

# HEADER INPUT REGISTERS
# The header inputs' minimum delay is 0 ps at the registers' mean clock
# arrival, so a header input register clocked at the mean needs its hold
# time and the 8 ps of hold uncertainty from the port's short path alone. In
# run 19's base layout 782 hold cells stood between the header ports and the
# 530 registers behind u_ingress/u_gate_input, whose hold slack at FF
# without them read -26.0 ps (median, worst -38.3 ps) on sign-off's
# extraction. The gate is joined to the ungated net that brings those
# registers nearest 30 ps at SS before the mean of all registers, about
# 20 ps at FF. The gate stands at the west edge, where run 19's tree had no
# other net within 40 um, so nets within 120 um are tried, and the gate's
# clock pin keeps 56 ps of slew at SS. Port registers may stand 44.4 ps from the mean, and the
# second ECO round moves any that stand more than 36 ps early later again.
# The setup side of the header inputs has over 300 ps to spare.
proc gate_register_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master]} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

proc mean_slow_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [sta::time_sta_ui [dict get [lindex [dict values $arrival] 0] slow]]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set input_gate [$block findInst u_ingress/u_gate_input/u_icg]
if {$input_gate eq "NULL"} {
  error "the header input registers' clock gate u_ingress/u_gate_input/u_icg is not in the database"
}
set input_lead 30.0
set input_pins [gate_register_pins $input_gate]
set all_latencies [lmap register [register_latencies] {lindex $register 2}]
set input_goal [expr {[tcl::mathop::+ {*}$all_latencies] / double([llength $all_latencies]) - $input_lead}]
set input_clock [$input_gate findITerm CLK]
set input_home [$input_clock getNet]
set input_root [lindex [dict values $macro_clocks] 0]
set input_candidates [ungated_nets $block $input_root]
set input_home_latency ""
foreach candidate $input_candidates {
  if {[lindex $candidate 0] eq $input_home} {
    set input_home_latency [lindex $candidate 3]
  }
}
set input_mean [mean_slow_arrival $input_pins]
set input_report [open $output_dir/cts_input_lead.rpt w]
puts $input_report [format "registers %d goal_ps %.1f start %s mean_ps %.1f" [llength $input_pins] $input_goal \
  [$input_home getName] $input_mean]
set input_best [list [expr {abs($input_mean - $input_goal)}] $input_home]
if {$input_home_latency ne ""} {
  lassign [lrange [$input_clock getAvgXY] 1 2] gate_x gate_y
  set below [expr {$input_mean - $input_home_latency}]
  set near {}
  foreach candidate $input_candidates {
    if {[lindex $candidate 0] ne $input_home && [net_distance [lindex $candidate 4] $gate_x $gate_y] <= 120000} {
      lappend near [list [expr {abs([lindex $candidate 3] + $below - $input_goal)}] $candidate]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $near] 0 5] {
    set candidate [lindex $entry 1]
    set net [lindex $candidate 0]
    $input_clock disconnect
    $input_clock connect $net
    estimate_parasitics -placement
    set mean [mean_slow_arrival $input_pins]
    set slew [get_property [get_pins u_ingress/u_gate_input/u_icg/CLK] slew_max]
    puts $input_report [format "  %s net_ps %.1f mean_ps %.1f gate_slew_ps %.1f" [$net getName] [lindex $candidate 3] \
      $mean $slew]
    if {$slew <= 56.0 && abs($mean - $input_goal) < [lindex $input_best 0]} {
      set input_best [list [expr {abs($mean - $input_goal)}] $net]
    }
  }
}
$input_clock disconnect
$input_clock connect [lindex $input_best 1]
# A balancing buffer that the gate leaves without loads is taken out, and so
# is each one above it that this leaves without loads.
set net $input_home
while {$net ne [lindex $input_best 1] && [llength [$net getITerms]] == 1} {
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} break
  set up [[$inst findITerm A] getNet]
  puts $input_report "removed [$inst getName] and [$net getName], left without loads"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $up
}
estimate_parasitics -placement
puts $input_report [format "kept %s mean_ps %.1f" [[lindex $input_best 1] getName] [mean_slow_arrival $input_pins]]
close $input_report

# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup > $output_dir/cts_skew.rpt
report_clock_skew -hold >> $output_dir/cts_skew.rpt
write_stage_report $output_dir/cts_unrepaired.rpt cts

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement

# CLOCK GATE ENABLES
# A clock gate sits a few levels above its registers, so its enable has less
# time than a register's input. Gates whose enable misses are listed. They
# get no delay cells on their clock pin: those clock the gate's registers
# late, and hold repair then pads every path into them.
set skew_report [open $output_dir/cts_gate_skew.rpt w]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {$slack < 0.0} {
    puts $skew_report [format "%s enable_slack_ps %.1f" [$gate getName] $slack]
  }
}
close $skew_report

# TIMING REPAIR
# Setup first at both corners, then the macros' clocks are balanced against
# what sizing left, then hold. Hold repair never takes setup slack. It takes
# no margin: on release 1.1's base layout this stage's hold slack at the hold
# buffers read 22.9 ps below sign-off's (median), and the first ECO round
# repairs hold again on sign-off's extraction.
repair_timing -setup -repair_tns 100

# MACRO CLOCK BALANCE
# A macro's target from its registers' latencies can leave its read side
# without setup slack that sizing can win back: in sign-off run 3, state macro
# 3 was clocked 164 ps after the registers that capture its read data (read
# -50 ps, write +233 ps at SS). After the setup repair, a macro with less than
# 20 ps out of its read pins and more into its write pins is clocked earlier
# by half the difference, at most so far that the read side reaches 20 ps:
# it is joined to the earlier net of the tree that comes nearest. Macros are
# only moved earlier. A trial that also moved
# macros later for their write pins did not settle: the state macros' update
# loop runs from one macro's read pins to another's write pins, so moving one
# macro later took the slack of its neighbour, and the trial left one macro
# 220 ps late behind four delay buffers, which hold repair would have paid
# for at every input. Paths from or to ports are left out, since their budgets follow the
# tree.
proc macro_side_slack {paths} {
  foreach path $paths {
    if {[[$path pin] is_top_level_port] || [[get_property $path startpoint] is_top_level_port]} continue
    return [sta::time_sta_ui [$path slack]]
  }
  return ""
}

proc macro_slacks {name} {
  set write [macro_side_slack [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -to [get_pins $name/* -filter "direction == input"]]]
  set read [macro_side_slack [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -from [get_pins $name/clk]]]
  return [list $write $read]
}

proc format_ps {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

proc macro_shift {write read} {
  set margin 20.0
  if {$read < $margin && $write > $read} {
    return [expr {-min(($write - $read) / 2.0, $margin - $read)}]
  }
  return 0.0
}

set balance_report [open $output_dir/cts_macro_balance.rpt w]
set offsets {}
set achieved [macro_latencies]
dict for {name macro} $macros {
  lassign $macro buffer x y target choice pads
  dict set offsets $name [expr {[dict get $first $name] - [lindex $choice 3]}]
}
set moved_macros {}
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {name macro} $macros {
    lassign $macro buffer x y target choice pads
    lassign [macro_slacks $name] write read
    if {$write eq "" || $read eq ""} continue
    set latency [dict get $achieved $name]
    set shift [macro_shift $write $read]
    puts $balance_report [format "round %d %s write_ps %.1f read_ps %.1f latency_ps %.1f shift_ps %.1f" \
      $round $name $write $read $latency $shift]
    if {abs($shift) < 10.0} continue
    set goal [expr {$latency + $shift}]
    set choice [choose_net $candidates_of($name) $x $y [expr {$goal - [dict get $offsets $name]}]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $choice 0]
    dict set macros $name [list $buffer $x $y $goal $choice 0]
    dict set moved_macros $name 1
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
  set achieved [macro_latencies]
}
dict for {name macro} $macros {
  lassign $macro buffer x y goal choice pads
  lassign [macro_slacks $name] write read
  puts $balance_report [format "final %s net %s write_ps %s read_ps %s latency_ps %.1f" $name \
    [[[$buffer findITerm A] getNet] getName] [format_ps $write] [format_ps $read] [dict get $achieved $name]]
}
close $balance_report

# FAR MACRO BUFFERS
# The state macros in the east column stand about 200 um from the nearest
# ungated net of the tree, since the registers around them are all gated. In
# run 20's base outline state macro 2's buffer was joined to a net whose
# nearest pin was 300 um away, and sign-off read 435.3 ps of slew at
# clkbuf_macro_12/A (limit 320 ps). The wire of each macro buffer whose net
# has no other pin within 60 um is therefore cut by repeaters, one every
# 60 um at most, on the line from that pin to the buffer. A repeater that
# would stand on a macro is put just outside it, towards the line's end. The
# repeaters carry the macro's clock alone, so they are the wire's buffers and
# not delay cells: the wire has the same length with them.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc outside_macros {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 2000 && $x < $x1 + 2000 && $y > $y0 - 2000 && $y < $y1 + 2000} {
      # The nearest edge, 2 um out.
      set moves [list [list [expr {$x - $x0 + 2000}] [expr {$x0 - 2000}] $y] \
                      [list [expr {$x1 + 2000 - $x}] [expr {$x1 + 2000}] $y] \
                      [list [expr {$y - $y0 + 2000}] $x [expr {$y0 - 2000}]] \
                      [list [expr {$y1 + 2000 - $y}] $x [expr {$y1 + 2000}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] move x y
    }
  }
  return [list $x $y]
}

proc chain_far_macro_buffers {block macros span report} {
  set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set boxes [macro_boxes $block]
  set made 0
  dict for {name macro} $macros {
    set buffer [lindex $macro 0]
    set input [$buffer findITerm A]
    set net [$input getNet]
    lassign [lrange [$input getAvgXY] 1 2] x y
    set nearest ""
    foreach iterm [$net getITerms] {
      if {$iterm eq $input} continue
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $pin_x $pin_y]
      }
    }
    if {$nearest eq ""} continue
    lassign $nearest distance start_x start_y
    if {$distance <= $span} {
      puts $report [format "%s %s nearest_pin_um %.1f kept" [$buffer getName] [$net getName] [expr {$distance / 1000.0}]]
      continue
    }
    set count [expr {int(ceil(double($distance) / $span)) - 1}]
    set driven $net
    set names {}
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($count + 1)}]
      lassign [outside_macros $boxes [expr {round($start_x + $fraction * ($x - $start_x))}] \
        [expr {round($start_y + $fraction * ($y - $start_y))}]] cell_x cell_y
      set cell_name clkrep_[$buffer getName]_$index
      set cell [odb::dbInst_create $block $repeater $cell_name]
      $cell setLocation $cell_x $cell_y
      $cell setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${cell_name}_net]
      $output setSigType CLOCK
      [$cell findITerm A] connect $driven
      [$cell findITerm Y] connect $output
      set driven $output
      lappend names $cell_name
      incr made
    }
    $input disconnect
    $input connect $driven
    puts $report [format "%s %s nearest_pin_um %.1f repeaters %s" [$buffer getName] [$net getName] \
      [expr {$distance / 1000.0}] [join $names ,]]
  }
  return $made
}

set chain_report [open $output_dir/cts_macro_chains.rpt w]
if {[chain_far_macro_buffers $block $macros 60000 $chain_report]} {
  estimate_parasitics -placement
}
set chained [macro_latencies]
dict for {name macro} $macros {
  set buffer [lindex $macro 0]
  puts $chain_report [format "%s latency_ps %.1f buffer_input_slew_ps %.1f" $name [dict get $chained $name] \
    [get_property [get_pins [$buffer getName]/A] slew_max]]
}
close $chain_report

allow_delay_cells 1
repair_timing -hold -hold_margin 0 -verbose
allow_delay_cells 0
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $output_dir/6_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup >> $output_dir/cts_skew.rpt
report_clock_skew -hold >> $output_dir/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $output_dir/cts_paths.rpt
report_checks -path_delay max -scenes slow -to [macro_input_pins] -group_path_count 40 \
  -endpoint_path_count 1 -format end > $output_dir/cts_macro_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -endpoint_path_count 1 \
  -format end > $output_dir/cts_hold.rpt
write_stage_report $output_dir/cts.rpt cts
