# Procedures of the second ECO round (eco2.tcl). Times are in ps, as in the
# SDC. Each writes one line for each change it makes to the report channel
# that it is given. Commands take and give the user's unit (ps), while
# OpenSTA's own objects (a path end's slack, worst_slack_cmd) are in
# seconds. In runs 8 and 9 the margins of the hold and Vt steps went to
# find_timing_paths in seconds and so came to nothing: those steps saw only
# negative slack.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  return [get_pins [$iterm getName]]
}

# CLOCK GATES OF ONE GROUP
# The gates whose instance names match pattern serve registers of one kind
# (the four punt lists). A gate whose clock pin is clocked more than
# tolerance later at SS than the group's earliest is moved, by its clock pin
# alone, to a net further up its chain of clock buffers, the one that brings
# it nearest the earliest gate without going below it. Its own registers and
# the gate's subtree stay as they are. Returns the nets whose pins changed;
# the caller estimates the parasitics again (see eco2.tcl).
proc balance_gate_group {block pattern tolerance report} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] < 2} {
    error "balance_gate_group: fewer than two gates match $pattern"
  }
  set arrivals {}
  foreach gate $gates {
    dict set arrivals [$gate getName] [get_property [iterm_pin [$gate findITerm CLK]] arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set moved 0
  set changed {}
  foreach gate $gates {
    set clk [$gate findITerm CLK]
    set arrival [dict get $arrivals [$gate getName]]
    if {$arrival <= $earliest + $tolerance} {
      puts $report [format "gate %s arrival %.1f earliest %.1f kept" [$gate getName] $arrival $earliest]
      continue
    }
    # The wire from the current driver to the gate is taken to stay as it is.
    set net [$clk getNet]
    set driver [net_driver $net]
    set wire [expr {$arrival - [get_property [iterm_pin $driver] arrival_max_rise]}]
    set best_net $net
    set best_arrival $arrival
    while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set up_net [[[$driver getInst] findITerm A] getNet]
      set driver [net_driver $up_net]
      if {$driver eq ""} break
      set estimate [expr {[get_property [iterm_pin $driver] arrival_max_rise] + $wire}]
      if {$estimate < $earliest} break
      set best_net $up_net
      set best_arrival $estimate
    }
    if {$best_net eq $net} {
      puts $report [format "gate %s arrival %.1f earliest %.1f no tap" [$gate getName] $arrival $earliest]
      continue
    }
    set pin [iterm_pin $clk]
    disconnect_pin [get_nets [$net getName]] $pin
    connect_pin [get_nets [$best_net getName]] $pin
    puts $report [format "gate %s arrival %.1f earliest %.1f moved from %s to %s estimate %.1f" \
      [$gate getName] $arrival $earliest [$net getName] [$best_net getName] $best_arrival]
    lappend changed [$net getName] [$best_net getName]
    incr moved
  }
  puts $report "gates_moved $moved"
  return [lsort -unique $changed]
}

# After balance_gate_group the estimator holds the changed nets as invalid,
# and the next repair stops on that (EST-0104). Every net is estimated
# again, sign-off's extraction is read again, and the changed nets take the
# estimate from their placement.
proc reannotate_after_moves {slow_spef fast_spef changed report} {
  estimate_parasitics -placement
  read_corner_spefs $slow_spef $fast_spef
  foreach name $changed {
    est::estimate_parasitic_net [get_nets $name]
    puts $report "net $name estimated from placement"
  }
  # Timing is brought up to date here. Without it, a trial's repair_design
  # that followed saw 29 slew misses in place of 45 and its setup repair
  # started from -43.8 ps in place of -10.7 ps.
  puts $report [format "worst_setup_after_moves %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $report [format "worst_hold_after_moves %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# HOLD ON SIDE BRANCHES
# repair_timing -hold puts its delay at the driver of a failing pin, and it
# stops where that driver also carries a path with no setup to spare: in
# sign-off run 5 the header buffer entries missed hold at the punt macros'
# write data by 12.4 ps at FF through the same pins where the punt list's
# select path missed setup by 16.2 ps at SS. Here each endpoint that still
# misses hold by more than margin gets a delay cell at the first pin of its
# path, counted from the launching register, whose worst setup slack at SS
# is at least 2.5 times the hold needed plus setup_margin. The cell's delay
# at SS is then measured: one that leaves its output less than setup_margin
# of setup slack is taken out again and its pin is not tried again. In run
# 12's narrowed outline an HB1xp67 went in at u_punt/_4983_/B (punt_ready's
# branch) for 6.1 ps of hold at punt_valid with 32.0 ps of setup there; it
# took 57 ps at SS, and sign-off run 11 read -6.9 ps from punt_ready into
# u_punt/punt_data[7]. The cell is picked by the hold needed. Returns the
# number of cells kept.
proc repair_hold_side_branches {block margin setup_margin prefix report} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set added 0
  set removed 0
  set serial 0
  set inserted {}
  set tried {}
  for {set round 0} {$round < 8} {incr round} {
    # The plan of a round is made before any cell is added: a change to the
    # netlist frees the path objects.
    set plan {}
    set found {}
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 400 \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend found [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
        [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]]
    }
    foreach item $found {
      lassign $item endpoint hold names
      set need [expr {$margin - $hold}]
      if {$need <= 0} continue
      # Data pins only: those after the startpoint, which is a register's
      # clock pin (followed by its output) or an input port.
      set start -1
      # The clock path may pass clock gates (CLK to GCLK): the launching
      # register is the last such step. A path without one starts at an
      # input port.
      for {set i [expr {[llength $names] - 2}]} {$i >= 0} {incr i -1} {
        set pin_name [lindex $names $i]
        if {[string match */CLK $pin_name] && [file dirname $pin_name] eq [file dirname [lindex $names [expr {$i + 1}]]]} {
          set start $i
          break
        }
      }
      if {$start < 0 && [llength [get_ports -quiet [lindex $names 0]]]} {
        set start 0
      }
      if {$start < 0} {
        error "repair_hold_side_branches: no startpoint on the path to $endpoint"
      }
      set chosen ""
      foreach name [lrange $names [expr {$start + 1}] end] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        if {[dict exists $tried $name]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net getSigType] eq "CLOCK"} {
          error "repair_hold_side_branches: $name on the path to $endpoint is on clock net [$net getName]"
        }
        # A delay cell costs about twice at SS what it gives at FF.
        set setup [get_property $pin slack_max]
        if {$setup >= 2.5 * $need + $setup_margin} {
          set chosen $name
          break
        }
      }
      if {$chosen eq ""} {
        puts $report [format "end %s hold %.1f no pin with setup to spare" $endpoint $hold]
        continue
      }
      dict set tried $chosen 1
      lappend plan [list $endpoint $hold $need $chosen $setup]
    }
    foreach item $plan {
      lassign $item endpoint hold need name setup
      set cell [expr {$need > 24 ? [lindex $cells 3] : ($need > 16 ? [lindex $cells 2] : \
        ($need > 8 ? [lindex $cells 1] : [lindex $cells 0]))}]
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set buffer_name ${prefix}_[incr serial]_
      set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $buffer_name \
        -net_name ${buffer_name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      lappend inserted [list $inst $endpoint $hold $setup $cell $name]
    }
    # The cell's own delay at SS is measured, not assumed: a cell whose
    # output then has less than setup_margin of setup slack is taken out
    # again, and its pin is not tried again.
    foreach item $inserted {
      lassign $item inst endpoint hold setup cell name
      set out [get_pins -of_objects $inst -filter "direction == output"]
      set after [get_property $out slack_max]
      if {$after < $setup_margin} {
        set inst_name [get_full_name $inst]
        if {$inst_name eq ""} {
          error "repair_hold_side_branches: a cell inserted at $name has no name"
        }
        remove_buffers [list $inst]
        puts $report [format "end %s hold %.1f setup_at_pin %.1f cell %s at %s: setup %.1f after it, taken out" \
          $endpoint $hold $setup $cell $name $after]
        incr removed
      } else {
        puts $report [format "end %s hold %.1f setup_at_pin %.1f cell %s at %s setup_after %.1f" \
          $endpoint $hold $setup $cell $name $after]
        incr added
      }
    }
    set inserted {}
    if {![llength $plan]} break
  }
  puts $report "side_branch_cells $added"
  puts $report "side_branch_cells_taken_out $removed"
  return $added
}

# SLEW AT FAR LOADS
# repair_design leaves nets whose far loads see more than the limit while the
# driver's own pin is within it: the base outline's u_lookup/_09371_/A1
# (AND2x2 driver) stood at 325 ps before and after the repair in run 7, and
# at 327 ps in sign-off run 5. Each driver of a pin that sees more than
# target ps is resized to the next drive of its cell, up to three steps. A
# net that is still over target then, or whose driver has no larger drive,
# gets a BUFx12f halfway between the driver and its far loads (the farther
# half), which then drives them over half the wire. A buffer beside a strong
# driver only weakens the long wire (a trial put a BUFx6f behind a BUFx24 and
# lost 30 ps of setup at the state macros). Returns the number of changes.
proc repair_far_load_slew {block target report} {
  set changes 0
  set buffered {}
  for {set round 0} {$round < 5} {incr round} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $target} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      dict set drivers [[$driver getInst] getName] [list $net $slew [get_full_name $pin]]
    }
    set round_changes 0
    dict for {name info} $drivers {
      lassign $info net slew far_pin
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set next ""
      if {$round < 3 && [regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(S?L)$} $master -> base size f vt]} {
        set sizes {}
        foreach lib_cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$vt] {
          set cell_name [get_name $lib_cell]
          if {[regexp "^${base}x(\\d+)(f?)_ASAP7_75t_$vt\$" $cell_name -> other_size other_f] \
              && $other_size > $size && ![get_property $lib_cell dont_use]} {
            lappend sizes [list $other_size $cell_name]
          }
        }
        if {[llength $sizes]} {
          set next [lindex [lsort -integer -index 0 $sizes] 0 1]
        }
      }
      if {$next ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells $next] 0]
        puts $report [format "driver %s %s -> %s far pin %s slew %.1f" $name $master $next $far_pin $slew]
        incr changes
        incr round_changes
        continue
      }
      if {[dict exists $buffered [$net getName]]} {
        puts $report [format "driver %s %s far pin %s slew %.1f left after a repeater" $name $master $far_pin $slew]
        continue
      }
      set driver [net_driver $net]
      lassign [lrange [$driver getAvgXY] 1 2] dx dy
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [lrange [$iterm getAvgXY] 1 2] lx ly
        lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly $iterm]
      }
      set loads [lsort -integer -index 0 $loads]
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      set sum_x 0
      set sum_y 0
      foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set count [llength $far]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set x [expr {($dx + $sum_x / double($count)) / 2.0 / $dbu}]
      set y [expr {($dy + $sum_y / double($count)) / 2.0 / $dbu}]
      set buffer_name farslew_${changes}_
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $far {iterm_pin [lindex $load 3]}] \
        -buffer_name $buffer_name -net_name ${buffer_name}net -location [list $x $y]
      dict set buffered [$net getName] 1
      puts $report [format "driver %s %s far pin %s slew %.1f repeater at %.1f %.1f for %d of %d loads" $name \
        $master $far_pin $slew $x $y $count [llength $loads]]
      incr changes
      incr round_changes
    }
    if {!$round_changes} break
  }
  puts $report "far_slew_changes $changes"
  return $changes
}

# SETUP BY VT SWAP
# A cell on a failing setup path at SS is swapped from LVT to SLVT. The swap
# keeps every pin shape, so the net keeps its wires and sign-off's
# extraction, which no other setup move of this round does (see eco2.tcl).
# Cells on clock nets and the SRAMs are left alone. Rounds go on while the
# worst slack improves, up to limit cells in all. Returns the number swapped.
proc swap_vt_on_failing_paths {block margin limit report} {
  set swapped 0
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts $report [format "start worst %.1f" $worst]
  for {set round 0} {$round < 8 && $swapped < $limit} {incr round} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
        -endpoint_path_count 5 -slack_max $margin] {
      set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
      set start -1
      for {set i [expr {[llength $pins] - 2}]} {$i >= 0} {incr i -1} {
        set pin_name [lindex $pins $i]
        if {[string match */CLK $pin_name] && [file dirname $pin_name] eq [file dirname [lindex $pins [expr {$i + 1}]]]} {
          set start $i
          break
        }
      }
      if {$start < 0} {
        set start 0
      }
      foreach pin_name [lrange $pins $start end] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
      # The capturing register too: its setup time falls with its Vt. In
      # run 12's narrowed outline u_parser/lk_key[22] (SDFHx2, LVT) stood at
      # -4.1 ps after the swaps with every cell before it SLVT already, and
      # +2.3 ps with the register swapped as well.
      set end_pin [$path_end pin]
      if {![$end_pin is_top_level_port]} {
        dict set names [get_full_name [get_cells -of_objects $end_pin]] 1
      }
    }
    set round_swapped 0
    foreach name [dict keys $names] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set out_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set out_net [$iterm getNet]
        }
      }
      if {$out_net eq "" || [$out_net getSigType] eq "CLOCK"} continue
      set twin [lindex [get_lib_cells -quiet ${base}_ASAP7_75t_SL] 0]
      if {$twin eq "" || [get_property $twin dont_use]} continue
      replace_cell [get_cells $name] $twin
      puts $report "swap $name $master -> ${base}_ASAP7_75t_SL"
      incr swapped
      incr round_swapped
      if {$swapped >= $limit} break
    }
    set now [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts $report [format "round %d swapped %d worst %.1f" $round $round_swapped $now]
    if {!$round_swapped || $now >= $margin || ($round > 0 && $now <= $worst)} {
      set worst $now
      break
    }
    set worst $now
  }
  puts $report "vt_swapped $swapped"
  return $swapped
}


# LATER CLOCK FOR A MACRO WHOSE WRITE SIDE MISSES
# In sign-off run 6 the base outline missed setup by 9.7 ps from
# u_session/s10_forward into the write data of state macros 0 and 1, with the
# macro clocked 46 ps before that flop, while macro 0's read side had 517 ps
# to spare and its inputs 18.0 ps of hold at FF (macro 1: 431 ps and 9.7 ps).
# A macro whose inputs miss setup at SS from registers gets a later clock:
# a buffer is put between its own clock buffer (clkbuf_macro_N, which drives
# the macro's clock pin alone) and the pin, and is then made weaker one drive
# at a time. The strongest step that meets the write side is kept, or the
# weakest that keeps the read side's margin, the hold of the macro's inputs
# at FF above hold_floor and the clock pin's slew at SS within slew_limit;
# where even the first step breaks one of them, the buffer is taken out
# again. Where the weakest step stopped at the slew limit alone with the
# write side still short, another buffer goes in series before the pin and
# is weakened in the same way, up to max_stages buffers. Only the macro's own short clock net and the new one change, so the
# tree's nets keep their wires and extraction. Paths from or to ports are
# left out, since their budgets follow the tree. Returns the number of
# buffers kept.
proc macro_path_slack {path_ends} {
  foreach path_end $path_ends {
    if {[[$path_end pin] is_top_level_port] || [[get_property $path_end startpoint] is_top_level_port]} continue
    return [expr {[$path_end slack] * 1e12}]
  }
  return ""
}

proc macro_side_figures {name} {
  set inputs [get_pins $name/* -filter "direction == input"]
  set write [macro_path_slack [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
    -endpoint_path_count 1 -to $inputs]]
  set read [macro_path_slack [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
    -endpoint_path_count 1 -from [get_pins $name/clk]]]
  set hold [macro_path_slack [find_timing_paths -path_delay min -scenes fast -group_path_count 40 \
    -endpoint_path_count 1 -to $inputs]]
  set clock_pin [get_pins $name/clk]
  return [list $write $read $hold [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max]]
}

proc delay_early_macros {block margin read_margin hold_floor slew_limit max_stages report} {
  set steps {BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
  set kept_count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_iterm [$inst findITerm clk]
    set clock_net [$clock_iterm getNet]
    set driver [net_driver $clock_net]
    if {$driver eq "" || [llength [$clock_net getITerms]] != 2} {
      puts $report "macro $name clock net [$clock_net getName] is not a buffer's own net: left"
      continue
    }
    lassign [macro_side_figures $name] write read hold arrival slew
    if {$write eq "" || $read eq "" || $hold eq ""} continue
    puts $report [format "macro %s driver %s write %.1f read %.1f hold %.1f arrival %.1f slew %.1f" \
      $name [[$driver getInst] getName] $write $read $hold $arrival $slew]
    if {$write >= $margin} continue
    lassign [lrange [[$driver getInst] getLocation] 0 1] x y
    set base_name clkpad_late_[[$driver getInst] getName]_
    # Each stage puts one more buffer in series ahead of the clock pin and
    # weakens it one drive at a time; a stage follows only when the last one
    # stopped at the pin's slew limit alone with the write side still short.
    for {set stage 0} {$stage < $max_stages} {incr stage} {
      set pad_name [expr {$stage == 0 ? $base_name : "${base_name}s${stage}_"}]
      # insert_buffer names the cell in the load's module and appends a number.
      set pad [insert_buffer -buffer_cell [lindex $steps 0]_ASAP7_75t_L -load_pins [list [get_pins $name/clk]] \
        -buffer_name $pad_name -net_name ${pad_name}net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
      set pad_driver [net_driver [$clock_iterm getNet]]
      if {$pad_driver eq "" || [$pad_driver getInst] ne [sta::sta_to_db_inst $pad]} {
        error "delay_early_macros: the buffer inserted at $name/clk does not drive it"
      }
      set pad_name [get_full_name $pad]
      set kept ""
      set stop ""
      foreach step $steps {
        set cell ${step}_ASAP7_75t_L
        replace_cell $pad [lindex [get_lib_cells $cell] 0]
        lassign [macro_side_figures $name] step_write step_read step_hold step_arrival step_slew
        set fits [expr {$step_read >= $read_margin && $step_hold >= $hold_floor && $step_slew <= $slew_limit}]
        puts $report [format "  %s %s write %.1f read %.1f hold %.1f arrival %.1f slew %.1f%s" $pad_name $cell \
          $step_write $step_read $step_hold $step_arrival $step_slew [expr {$fits ? "" : " over a limit"}]]
        if {!$fits} {
          set stop [expr {$step_read >= $read_margin && $step_hold >= $hold_floor ? "slew" : "margin"}]
          break
        }
        set kept $cell
        if {$step_write >= $margin} {
          set stop met
          break
        }
      }
      if {$kept eq ""} {
        remove_buffers [list $pad]
        puts $report "  $pad_name taken out"
        break
      }
      if {[get_property $pad ref_name] ne $kept} {
        replace_cell $pad [lindex [get_lib_cells $kept] 0]
      }
      if {$stage == 0} {
        incr kept_count
      }
      if {$stop ne "slew"} break
    }
    lassign [macro_side_figures $name] write read hold arrival slew
    puts $report [format "  kept write %.1f read %.1f hold %.1f arrival %.1f slew %.1f" \
      $write $read $hold $arrival $slew]
    flush $report
  }
  puts $report "late_macro_buffers $kept_count"
  return $kept_count
}

# PORT REGISTER SKEW
# Sign-off holds every register on a port path within 44.4 ps (5% of the
# period) of the mean clock arrival of all the clock's registers, at each
# corner. Arrivals here are those of the SDC's own measure
# (::clock_arrival::at_vertex, in seconds), which gave sign-off run 8's
# figures to the tenth of a ps on run 10's databases (45.8 ps at SS in the
# base outline, 44.6 ps in the narrowed one); the pin property
# arrival_max_rise read up to 30 ps more on the same pins.
proc port_register_pins {} {
  set skip {core_clk tref_clk scan_en scan_in}
  set inputs [lmap port [all_inputs] {
    if {[get_name $port] in $skip} continue
    set port
  }]
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict set registers [$clock getName] $clock
  }
  return [dict values $registers]
}

# {slow_ps fast_ps} of a clock pin's arrival from core_clk, or "" where the
# clock does not reach it.
proc core_clock_arrival {iterm} {
  set pin [iterm_pin $iterm]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk slow] || ![dict exists $found core_clk fast]} {
    return ""
  }
  return [list [expr {[dict get $found core_clk slow] * 1e12}] [expr {[dict get $found core_clk fast] * 1e12}]]
}

# {slow_lo slow_hi fast_lo fast_hi} of the registers' offsets from the means.
proc port_offset_range {iterms means} {
  lassign $means mean_slow mean_fast
  # The arrivals at a vertex are brought up to date by a search; a slew or
  # a delay query alone leaves them as they were before the last edit.
  sta::worst_slack_cmd max
  set slow {}
  set fast {}
  foreach iterm $iterms {
    set arrival [core_clock_arrival $iterm]
    if {$arrival eq ""} continue
    lappend slow [expr {[lindex $arrival 0] - $mean_slow}]
    lappend fast [expr {[lindex $arrival 1] - $mean_fast}]
  }
  if {![llength $slow]} {
    return ""
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

proc range_worst {range} {
  return [tcl::mathfunc::max {*}[lmap value $range {expr {abs($value)}}]]
}

proc format_range {range} {
  if {$range eq ""} {
    return "none"
  }
  return [format "SS %+.1f..%+.1f FF %+.1f..%+.1f" {*}$range]
}

# The clock pins below a clock net, through buffers and clock gates, and
# whether a macro's clock is among them.
proc clock_subtree {net} {
  set pins {}
  set macro 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set macro 1
        continue
      }
      set name [$master getName]
      if {[regexp {^BUF} $name] || ([regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [expr {[regexp {^BUF} $name] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $macro]
}

proc ports_among {pins port_set} {
  set found {}
  foreach pin $pins {
    if {[dict exists $port_set $pin]} {
      lappend found $pin
    }
  }
  return $found
}

proc clock_net_input {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {[regexp {^BUF} $name]} {
    set input [$inst findITerm A]
  } elseif {[regexp {^ICG} $name]} {
    set input [$inst findITerm CLK]
  } else {
    return ""
  }
  if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    return ""
  }
  return $input
}

# Early port registers: a buffer is put between the driver of their clock
# net and all its loads, at the driver, and made weaker one drive at a time
# until the port registers below it come within target of the mean at both
# corners. The net is the leaf, or the highest net above it (through
# buffers and clock gates) whose port registers all stand more than
# target - 10 ps early and whose subtree holds no macro clock. A step is
# kept only while no port register below it goes more than target late and
# no clock pin below the buffer sees more than slew_limit at SS.
proc delay_early_port_registers {block registers means target slew_limit prefix report} {
  set steps {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
  set port_set {}
  foreach iterm $registers {
    dict set port_set $iterm 1
  }
  set candidates {}
  foreach iterm $registers {
    set range [port_offset_range [list $iterm] $means]
    if {$range eq "" || min([lindex $range 0], [lindex $range 2]) >= -$target} continue
    set net [$iterm getNet]
    while {1} {
      set input [clock_net_input $net]
      if {$input eq ""} break
      set up [$input getNet]
      lassign [clock_subtree $up] pins macro
      set ports [ports_among $pins $port_set]
      set up_range [port_offset_range $ports $means]
      if {$macro || $up_range eq "" || max([lindex $up_range 1], [lindex $up_range 3]) > -($target - 10.0)} break
      set net $up
    }
    dict set candidates [$net getName] $net
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {name net} $candidates {
    lassign [clock_subtree $net] pins macro
    set ports [ports_among $pins $port_set]
    set before [port_offset_range $ports $means]
    set driver [net_driver $net]
    if {$driver eq "" || $before eq ""} continue
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      iterm_pin $iterm
    }]
    puts $report [format "net %s driver %s loads %d port_registers %d %s" $name \
      [[$driver getInst] getName] [llength $loads] [llength $ports] [format_range $before]]
    lassign [lrange [[$driver getInst] getLocation] 0 1] x y
    set pad_name ${prefix}_${count}_
    set pad [insert_buffer -buffer_cell [lindex $steps 0]_ASAP7_75t_L -load_pins $loads \
      -buffer_name $pad_name -net_name ${pad_name}net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set pad_inst [sta::sta_to_db_inst $pad]
    if {$pad_inst eq "NULL" || $pad_inst eq ""} {
      error "delay_early_port_registers: insert_buffer gave no cell for $name"
    }
    set pad_net [[$pad_inst findITerm Y] getNet]
    set kept ""
    foreach step $steps {
      set cell ${step}_ASAP7_75t_L
      replace_cell $pad [lindex [get_lib_cells $cell] 0]
      set range [port_offset_range $ports $means]
      set slew 0.0
      foreach iterm $pins {
        set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max])}]
      }
      set fits [expr {max([lindex $range 1], [lindex $range 3]) <= $target && $slew <= $slew_limit}]
      puts $report [format "  %s %s %s slew %.1f%s" [$pad_inst getName] $cell [format_range $range] $slew \
        [expr {$fits ? "" : " over a limit"}]]
      if {!$fits} break
      set kept $cell
      if {min([lindex $range 0], [lindex $range 2]) >= -$target} break
    }
    if {$kept eq ""} {
      remove_buffers [list $pad]
      puts $report "  [$pad_inst getName] taken out"
    } else {
      if {[get_property $pad ref_name] ne $kept} {
        replace_cell $pad [lindex [get_lib_cells $kept] 0]
      }
      lappend ::split_clock_nets [$pad_net getName]
      incr count
      puts $report [format "  kept %s %s" $kept [format_range [port_offset_range $ports $means]]]
    }
    flush $report
  }
  puts $report "early_port_buffers $count"
  return $count
}

# Late port registers: each one's clock pin is moved to a nearby leaf of the
# same tree (below the same clock gate, or the root) whose registers stand
# nearer the mean, and kept there where the moved register and the port
# registers on both leaves then stand within target of the mean at both
# corners. Moving the leaf's buffer one level up instead (tried on run 10's
# narrowed databases: clkbuf_leaf_15 from clknet_2_0_0 to clknet_1_0_1)
# changed the estimate of two trunk nets with eleven and four loads, and
# the round's estimate then read u_punt/room_used[4] 45.4 ps late and setup
# at -45.6 ps. Returns {changed touched}: the nets whose pins changed, and
# every net that a trial touched, moves put back included. The caller
# reads the extraction again where any net was touched
# (reannotate_after_moves): the estimator holds a net that odb edits
# touched as invalid, and the next repair stops on that (EST-0104).
proc clock_tree_top_net {net} {
  while {1} {
    set input [clock_net_input $net]
    if {$input eq "" || ![regexp {^BUF} [[[$input getInst] getMaster] getName]]} {
      return $net
    }
    set net [$input getNet]
  }
}

proc leaf_offset {net means} {
  set offsets {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set arrival [core_clock_arrival $iterm]
    if {$arrival eq ""} continue
    lappend offsets [expr {[lindex $arrival 0] - [lindex $means 0]}]
  }
  return [mean_of_list $offsets]
}

proc mean_of_list {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc advance_late_port_registers {block registers means target span_um report} {
  set port_set {}
  foreach iterm $registers {
    dict set port_set $iterm 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  # Leaves: clock nets driven by a buffer with register clock pins on them.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    if {![llength [clock_sinks $net]]} continue
    lappend leaves $net
  }
  set changed {}
  set touched {}
  foreach iterm $registers {
    set range [port_offset_range [list $iterm] $means]
    if {$range eq "" || max([lindex $range 1], [lindex $range 3]) <= $target} continue
    set from [$iterm getNet]
    set top [clock_tree_top_net $from]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    # The nearest leaves of the same tree whose registers stand within
    # target - 16 ps of the mean at SS, nearest first.
    set choices {}
    foreach leaf $leaves {
      if {$leaf eq $from || [clock_tree_top_net $leaf] ne $top} continue
      set near 0
      foreach sink [clock_sinks $leaf] {
        lassign [lrange [$sink getAvgXY] 1 2] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $span} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set offset [leaf_offset $leaf $means]
      if {$offset eq "" || abs($offset) > $target - 16.0} continue
      lassign [lrange [[[net_driver $leaf] getInst] getLocation] 0 1] dx dy
      lappend choices [list [expr {abs($dx - $x) + abs($dy - $y)}] $leaf $offset]
    }
    set moved 0
    foreach choice [lrange [lsort -integer -index 0 $choices] 0 2] {
      lassign $choice distance to offset
      set on_to [ports_among [clock_sinks $to] $port_set]
      set on_from [ports_among [clock_sinks $from] $port_set]
      set pin [iterm_pin $iterm]
      lappend touched [$from getName] [$to getName]
      disconnect_pin [get_nets [$from getName]] $pin
      connect_pin [get_nets [$to getName]] $pin
      est::estimate_parasitic_net [get_nets [$from getName]]
      est::estimate_parasitic_net [get_nets [$to getName]]
      set after [port_offset_range [list $iterm] $means]
      set others [port_offset_range [concat $on_to [lsearch -all -inline -not $on_from $iterm]] $means]
      set keep [expr {$after ne "" && [range_worst $after] <= $target && [range_worst $after] < [range_worst $range]
        && ($others eq "" || [range_worst $others] <= $target)}]
      puts $report [format "register %s from %s to %s (%.1f um, leaf at %+.1f): %s -> %s, others %s%s" \
        [$iterm getName] [$from getName] [$to getName] [expr {$distance / double($dbu)}] $offset \
        [format_range $range] [format_range $after] [format_range $others] [expr {$keep ? "" : ", put back"}]]
      if {$keep} {
        lappend changed [$from getName] [$to getName]
        set moved 1
        break
      }
      disconnect_pin [get_nets [$to getName]] $pin
      connect_pin [get_nets [$from getName]] $pin
      est::estimate_parasitic_net [get_nets [$from getName]]
      est::estimate_parasitic_net [get_nets [$to getName]]
    }
    if {!$moved} {
      puts $report "register [$iterm getName] [format_range $range]: no leaf taken"
    }
    flush $report
  }
  puts $report "late_port_moves [expr {[llength $changed] / 2}]"
  return [list [lsort -unique $changed] [lsort -unique $touched]]
}

proc report_port_skew {registers means label report} {
  set worst 0.0
  set worst_name ""
  foreach iterm $registers {
    set range [port_offset_range [list $iterm] $means]
    if {$range eq ""} continue
    if {[range_worst $range] > $worst} {
      set worst [range_worst $range]
      set worst_name [$iterm getName]
    }
  }
  puts $report [format "%s port_registers %d %s worst %.1f at %s" $label [llength $registers] \
    [format_range [port_offset_range $registers $means]] $worst $worst_name]
  return $worst
}
