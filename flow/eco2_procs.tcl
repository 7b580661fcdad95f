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

# OpenSTA's net of a database net name. The database keeps the escapes of
# names derived from generate blocks (clknet_leaf_42_u_ingress/g_entry\[5\].entry_clk),
# which get_nets does not match: run 22's base second round found none for
# such a leaf, and the port register move around it went on with an empty
# net until the estimate stopped. The name is matched without the escapes,
# and anything but one net stops the round.
proc sta_net {name} {
  set nets [get_nets -quiet [string map {"\\[" "\[" "\\]" "\]"} $name]]
  if {[llength $nets] != 1} {
    error "sta_net: [llength $nets] nets match $name"
  }
  return $nets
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
    disconnect_pin [sta_net [$net getName]] $pin
    connect_pin [sta_net [$best_net getName]] $pin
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
    est::estimate_parasitic_net [sta_net $name]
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
# A macro whose inputs miss setup at SS from registers gets a later clock
# from the tree itself: its own clock buffer (clkbuf_macro_N, which drives
# the macro's clock pin alone) is moved to a later net of the same tree
# within reach (retap_early_macros). Paths from or to ports are left out,
# since their budgets follow the tree.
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

proc macro_tap_figures {name margin read_margin hold_floor slew_limit} {
  lassign [macro_side_figures $name] write read hold arrival slew
  if {$write eq "" || $read eq "" || $hold eq ""} {
    return [list 0 -1e9 "no path"]
  }
  set fits [expr {$read >= $read_margin && $hold >= $hold_floor && $slew <= $slew_limit}]
  return [list $fits [expr {min($write, $margin)}] \
    [format "write %.1f read %.1f hold %.1f arrival %.1f slew %.1f" $write $read $hold $arrival $slew]]
}

# Each macro whose write side has less than margin tries the later nets
# within span_um of its clock buffer, nearest in arrival first, and keeps the
# one that brings the write side nearest the margin while its read side keeps
# read_margin, the hold of its inputs at FF stays above hold_floor (the hold
# repair below mends the rest on side branches) and its clock pin's slew at
# SS stays within slew_limit. Returns {changed touched}: the nets whose pins
# changed, and every net that a trial touched.
proc retap_early_macros {block margin read_margin hold_floor slew_limit span_um trials report} {
  set changed {}
  set touched {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_net [[$inst findITerm clk] getNet]
    set driver [net_driver $clock_net]
    if {$driver eq "" || [llength [$clock_net getITerms]] != 2} {
      puts $report "macro $name clock net [$clock_net getName] is not a buffer's own net: left"
      continue
    }
    set evaluate [list macro_tap_figures $name $margin $read_margin $hold_floor $slew_limit]
    lassign [{*}$evaluate] fits score text
    puts $report "macro $name driver [[$driver getInst] getName] $text"
    if {$score >= $margin || $text eq "no path"} continue
    set input [[$driver getInst] findITerm A]
    set candidates [clock_tap_nets $block $input $span_um later]
    set home [$input getNet]
    lassign [try_clock_taps $input [lrange $candidates 0 [expr {$trials - 1}]] $evaluate $report] net nets
    lappend touched {*}$nets
    if {$net ne ""} {
      lappend changed [$home getName] [$net getName]
    }
    lassign [{*}$evaluate] fits score text
    puts $report "  kept $text"
    flush $report
  }
  puts $report "late_macro_taps [expr {[llength $changed] / 2}]"
  return [list [lsort -unique $changed] [lsort -unique $touched]]
}

# CLOCK TAPS
# A clock cell (a macro's clock buffer, a leaf buffer or a clock gate) moves
# by its clock input alone to another net of the same tree, one with a pin
# within span_um of the cell, so that an offset comes from the tap that it
# joins and not from a delay cell. Nets of the cell's own subtree are never
# taken, nor a macro's own clock net. Returns {arrival net} pairs, ordered
# by the arrival at SS at the net's driver, those later than the present
# net's for direction later and those earlier for earlier, nearest in
# arrival first.
proc clock_cell_output {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc clock_tap_nets {block input span_um direction} {
  set inst [$input getInst]
  set current [$input getNet]
  set top [clock_tree_top_net $current]
  set own {}
  set nets [list [[clock_cell_output $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $own [$net getName]]} continue
    dict set own [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend nets [[clock_cell_output [$iterm getInst]] getNet]
      }
    }
  }
  set current_driver [net_driver $current]
  if {$current_driver eq ""} {
    return {}
  }
  set current_arrival [get_property [iterm_pin $current_driver] arrival_max_rise]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  lassign [lrange [$inst getLocation] 0 1] x y
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $current || [dict exists $own [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    # A net with its driver alone has no wire and no route guide, and the
    # incremental route left one without wires: in run 21's narrowed
    # outline the late macro taps joined clkbuf_macro_6 and clkbuf_macro_7
    # to net15524, the output of a buffer (max_length15270) that the tree
    # stage had left without loads, and the net stayed unrouted.
    if {[llength [$net getITerms]] < 2} continue
    # A macro's clock net is its buffer's own and stays so.
    set macro_net 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_net 1
      }
    }
    if {$macro_net} continue
    set near 0
    foreach iterm [$net getITerms] {
      lassign [lrange [$iterm getAvgXY] 1 2] px py
      if {abs($px - $x) + abs($py - $y) <= $span} {
        set near 1
        break
      }
    }
    if {!$near || [clock_tree_top_net $net] ne $top} continue
    set arrival [get_property [iterm_pin $driver] arrival_max_rise]
    if {($direction eq "later" && $arrival > $current_arrival) || ($direction eq "earlier" && $arrival < $current_arrival)} {
      lappend found [list $arrival $net]
    }
  }
  return [lsort -real -index 0 [expr {$direction eq "later" ? "-increasing" : "-decreasing"}] $found]
}

proc move_clock_input {input net} {
  set pin [iterm_pin $input]
  set from [$input getNet]
  disconnect_pin [sta_net [$from getName]] $pin
  connect_pin [sta_net [$net getName]] $pin
  est::estimate_parasitic_net [sta_net [$from getName]]
  est::estimate_parasitic_net [sta_net [$net getName]]
}

# Tries each candidate net and keeps the one with the best score among those
# that fit, where it beats the present tap. evaluate is a command that gives
# {fits score text}. A trial estimates the two nets that it touches from
# their placement, and a trunk net so estimated moved every sink below it:
# on run 19's first round database the state macros' clock pins read up to
# 100 ps later after the port register trials than before them. Sign-off's
# extraction is therefore read again after each cell's trials, and only the
# nets whose pins changed (::tap_changed) keep the estimate. Within one
# cell's trials, the present net and every candidate are first estimated
# from their placement and the present tap is scored on that estimate, so
# that every trial is compared with the same state: in run 20 a trial's
# nets kept their estimate when the cell moved back, and the next trial was
# scored against sign-off's figure for the present tap. Returns {net
# touched}: the net taken ("" where the cell stays) and every net that a
# trial touched.
set ::tap_changed {}
set ::tap_spefs {}

proc try_clock_taps {input candidates evaluate report} {
  set home [$input getNet]
  # The round adds and resizes cells only, so a cell that is the only load
  # of its net stays, since its driver would be left without loads.
  if {[llength [$home getITerms]] <= 2} {
    puts $report "  [[$input getInst] getName] is the only load of [$home getName]: left"
    return [list "" {}]
  }
  if {![llength $candidates]} {
    return [list "" {}]
  }
  set touched [list [$home getName]]
  est::estimate_parasitic_net [sta_net [$home getName]]
  foreach candidate $candidates {
    set net [lindex $candidate 1]
    est::estimate_parasitic_net [sta_net [$net getName]]
    lappend touched [$net getName]
  }
  set ::tap_bound ""
  lassign [{*}$evaluate] fits best_score text
  puts $report "  [[$input getInst] getName] on [$home getName] at the trials' estimate: $text"
  set best ""
  foreach candidate $candidates {
    lassign $candidate arrival net
    move_clock_input $input $net
    lappend touched [$home getName] [$net getName]
    lassign [{*}$evaluate] fits score text
    puts $report [format "  %s to %s (driver at %.1f): %s%s" [[$input getInst] getName] [$net getName] $arrival \
      $text [expr {$fits ? "" : " over a limit"}]]
    if {$fits && $score > $best_score + 0.05} {
      set best $net
      set best_score $score
    }
    move_clock_input $input $home
  }
  if {$best ne ""} {
    move_clock_input $input $best
    lappend ::tap_changed [$home getName] [$best getName]
    puts $report "  [[$input getInst] getName] moved from [$home getName] to [$best getName]"
  }
  if {[llength $touched]} {
    reannotate_after_moves {*}$::tap_spefs [lsort -unique $::tap_changed] $report
  }
  return [list $best $touched]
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

# Port registers outside target: the subtree above them, the leaf or the
# highest net above it (through buffers and clock gates) whose port
# registers all stand beyond target - 10 ps on the same side and whose subtree
# holds no macro clock, moves by the input of its driver (a buffer or a
# clock gate) to an earlier or a later net of the same tree within span_um.
# A tap is kept only where no port register below it goes outside target on
# the other side and no clock pin below it sees more than slew_limit at SS.
# In run 19 the 112 port registers of the verdict output gate's subtree
# stood 57 to 60 ps after the mean at SS in the base outline, and moving
# single registers to other leaves could not take them, since a gated
# register has no other leaf. Returns {changed touched} as
# retap_early_macros does.
set ::tap_bound ""

proc subtree_tap_figures {pins ports others means target slew_limit side} {
  set range [port_offset_range $ports $means]
  if {$range eq ""} {
    return [list 0 -1e9 "no port register"]
  }
  set slew 0.0
  foreach iterm $pins {
    set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max])}]
  }
  set others_worst [range_worst [port_offset_range $others $means]]
  if {$::tap_bound eq ""} {
    set ::tap_bound $others_worst
  }
  set allowed [expr {max($target, $::tap_bound)}]
  set low [expr {min([lindex $range 0], [lindex $range 2])}]
  set high [expr {max([lindex $range 1], [lindex $range 3])}]
  if {$side eq "late"} {
    set fits [expr {$low >= -$target && $slew <= $slew_limit && $others_worst <= $allowed}]
    set score [expr {-max($high, $target)}]
  } else {
    set fits [expr {$high <= $target && $slew <= $slew_limit && $others_worst <= $allowed}]
    set score [expr {min($low, -$target)}]
  }
  return [list $fits $score [format "%s slew %.1f, others within %.1f" [format_range $range] $slew $others_worst]]
}

# A move changes the load of the nets that the cell leaves and joins, and so
# the arrival of every other sink on them: on run 19's narrowed first round
# database, with only the moved subtree's port registers checked, the
# verdict output registers went from +39 to +47.3 ps at SS. With a check
# that only counted the other port registers outside target, run 20's base
# outline moved seven leaves of the header input gate and its worst early
# register went from -36.4 to -42.5 ps at SS. A tap is therefore kept only
# where every other port register stays within target, or within the worst
# offset that they have with the cell at its present tap where that is
# larger, and up to three passes take the port registers that are still
# outside target. That bound (::tap_bound) is set by the first figures that
# try_clock_taps takes, on the trials' estimate, so that a move is judged
# against the same state: with the bound from sign-off's extraction before
# the first move (36.9 ps on run 20's base first round database), the
# trials of the cells after the first move started with the others at 38.2
# and 38.4 ps, and no further move could fit.
proc retap_port_subtrees {block registers means target slew_limit span_um trials report} {
  set port_set {}
  foreach iterm $registers {
    dict set port_set $iterm 1
  }
  set changed {}
  set touched {}
  set done {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set subtrees {}
    foreach iterm $registers {
      set range [port_offset_range [list $iterm] $means]
      if {$range eq ""} continue
      if {max([lindex $range 1], [lindex $range 3]) > $target} {
        set side late
      } elseif {min([lindex $range 0], [lindex $range 2]) < -$target} {
        set side early
      } else {
        continue
      }
      set net [$iterm getNet]
      while {1} {
        set input [clock_net_input $net]
        if {$input eq ""} break
        set up [$input getNet]
        lassign [clock_subtree $up] pins macro
        set up_range [port_offset_range [ports_among $pins $port_set] $means]
        if {$macro || $up_range eq ""} break
        if {$side eq "late" && min([lindex $up_range 0], [lindex $up_range 2]) <= $target - 10.0} break
        if {$side eq "early" && max([lindex $up_range 1], [lindex $up_range 3]) >= -($target - 10.0)} break
        set net $up
      }
      if {![dict exists $done [$net getName]]} {
        dict set subtrees [$net getName] [list $net $side]
      }
    }
    if {![dict size $subtrees]} break
    puts $report "pass $pass subtrees [dict size $subtrees]"
    dict for {name entry} $subtrees {
      dict set done $name 1
      lassign $entry net side
      set input [clock_net_input $net]
      if {$input eq ""} {
        puts $report "net $name ($side): no clock cell drives it, left"
        continue
      }
      lassign [clock_subtree $net] pins macro
      set ports [ports_among $pins $port_set]
      set in_subtree {}
      foreach iterm $ports {
        dict set in_subtree $iterm 1
      }
      set others [lmap iterm $registers {
        if {[dict exists $in_subtree $iterm]} continue
        set iterm
      }]
      set ::tap_bound ""
      set evaluate [list subtree_tap_figures $pins $ports $others $means $target $slew_limit $side]
      puts $report "net $name ($side) driver [[$input getInst] getName] port_registers [llength $ports] [lindex [{*}$evaluate] 2]"
      set direction [expr {$side eq "late" ? "earlier" : "later"}]
      set candidates [clock_tap_nets $block $input $span_um $direction]
      set home [$input getNet]
      lassign [try_clock_taps $input [lrange $candidates 0 [expr {$trials - 1}]] $evaluate $report] taken nets
      lappend touched {*}$nets
      if {$taken ne ""} {
        lappend changed [$home getName] [$taken getName]
      }
      puts $report "  kept [lindex [{*}$evaluate] 2]"
      flush $report
    }
  }
  puts $report "port_subtree_taps [expr {[llength $changed] / 2}]"
  return [list [lsort -unique $changed] [lsort -unique $touched]]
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
      disconnect_pin [sta_net [$from getName]] $pin
      connect_pin [sta_net [$to getName]] $pin
      est::estimate_parasitic_net [sta_net [$from getName]]
      est::estimate_parasitic_net [sta_net [$to getName]]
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
      disconnect_pin [sta_net [$to getName]] $pin
      connect_pin [sta_net [$from getName]] $pin
      est::estimate_parasitic_net [sta_net [$from getName]]
      est::estimate_parasitic_net [sta_net [$to getName]]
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

# HOLD ON MOVED CLOCK BRANCHES
# A clock net whose pins this round changes is estimated from its placement
# until it is routed, and so is every clock pin below it. In run 20's
# narrowed outline the port register taps moved eight leaves of the punt
# output gate onto one net (clknet_1_1__leaf_u_punt/output_clk, 22 loads),
# the round repaired hold on that estimate with its 5 ps margin, and
# sign-off read -6.4 ps at five scan hops between those leaves (Q to SI,
# no logic between them). The registers on each changed clock net, and on
# the leaves that its buffers drive, take the SDC's hold uncertainty plus
# extra ps for the round's hold repair. Deeper registers are left
# out: a trunk net's estimate moves all the registers below it together, and
# with them counted, run 20's narrowed first round database gave 5,976
# clock pins for 30 changed nets. A macro whose clock buffer joins a changed
# net counts too: in run 21's narrowed outline lookup macro w1_b0's buffer
# moved onto a trunk net, the round repaired its write data's hold to +5 ps
# on that net's estimate, and sign-off read -8.1 ps at 64 of its pins.
# Returns the number of clock pins so marked.
proc clock_pins_near {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^BUF} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach leaf_iterm [$output getITerms] {
        set leaf_master [[$leaf_iterm getInst] getMaster]
        if {[$leaf_master isBlock] && [[$leaf_iterm getMTerm] getName] eq "clk"} {
          lappend pins $leaf_iterm
        } elseif {![$leaf_master isBlock] && [regexp {^(SDFH|DFF)} [$leaf_master getName]]
            && [[$leaf_iterm getMTerm] getName] eq "CLK"} {
          lappend pins $leaf_iterm
        }
      }
    } elseif {[regexp {^(SDFH|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc sdc_hold_uncertainty {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $text -> value]} {
    error "no hold uncertainty for all clocks in $path"
  }
  return $value
}

proc widen_hold_below_changed_nets {block net_names base extra report} {
  set pins {}
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "changed clock net $name is not in the database"
    }
    foreach iterm [clock_pins_near $net] {
      dict set pins [$iterm getName] [iterm_pin $iterm]
    }
  }
  if {[dict size $pins]} {
    set_clock_uncertainty -hold [expr {$base + $extra}] [dict values $pins]
  }
  puts $report [format "changed_clock_nets %d clock_pins %d hold_uncertainty_ps %.1f" \
    [llength [lsort -unique $net_names]] [dict size $pins] [expr {$base + $extra}]]
  foreach name [lsort [dict keys $pins]] {
    puts $report "pin $name"
  }
  return [dict size $pins]
}

# CLOCK GATES WHOSE REGISTERS CAPTURE TOO EARLY
# The tree builder balances a gated subtree by its levels, and a gate's
# registers can be clocked well before the registers that launch into them:
# in sign-off run 16 on run 20's narrowed layout, u_punt/store_data[242]
# (behind u_punt/u_gate_store) was clocked at 421 ps at SS and its path from
# u_punt/list_head[0], clocked at 554 ps, missed setup by 10.5 ps, after the
# round had made every cell on it SLVT. A gate whose registers capture with
# less than margin moves by its clock input to a later tap of the tree
# within span_um, kept where their launch side keeps launch_margin, the hold
# of their inputs and of the gate's enable at FF stays at hold_floor or more
# (so that the move needs no hold cells) and the gate's clock pin keeps
# slew_limit at SS. Paths from ports are left out, since their budgets
# follow the tree.
proc gate_register_figures {gate margin launch_margin hold_floor slew_limit} {
  set clock_pins [lmap iterm [lindex [clock_subtree [[$gate findITerm GCLK] getNet]] 0] {iterm_pin $iterm}]
  if {![llength $clock_pins]} {
    return [list 0 -1e9 "no register"]
  }
  set instances [lmap pin $clock_pins {get_full_name [$pin instance]}]
  set data_pins {}
  foreach name $instances {
    foreach pin [get_pins $name/* -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend data_pins $pin
      }
    }
  }
  set capture [macro_path_slack [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
    -endpoint_path_count 1 -to $data_pins]]
  set launch [macro_path_slack [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
    -endpoint_path_count 1 -from $clock_pins]]
  set enable [get_pins [$gate getName]/ENA]
  set hold [macro_path_slack [find_timing_paths -path_delay min -scenes fast -group_path_count 40 \
    -endpoint_path_count 1 -to [concat $data_pins [list $enable]]]]
  set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
  if {$capture eq "" || $launch eq "" || $hold eq ""} {
    return [list 0 -1e9 "no path"]
  }
  set fits [expr {$launch >= $launch_margin && $hold >= $hold_floor && $slew <= $slew_limit}]
  return [list $fits [expr {min($capture, $margin)}] \
    [format "capture %.1f launch %.1f hold %.1f slew %.1f" $capture $launch $hold $slew]]
}

proc retap_early_gates {block margin launch_margin hold_floor slew_limit span_um trials report} {
  set changed {}
  set touched {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set input [$gate findITerm CLK]
    if {[$input getNet] eq "NULL"} continue
    set evaluate [list gate_register_figures $gate $margin $launch_margin $hold_floor $slew_limit]
    lassign [{*}$evaluate] fits score text
    if {$score >= $margin || $text eq "no path" || $text eq "no register"} continue
    puts $report "gate [$gate getName] $text"
    set candidates [clock_tap_nets $block $input $span_um later]
    set home [$input getNet]
    lassign [try_clock_taps $input [lrange $candidates 0 [expr {$trials - 1}]] $evaluate $report] net nets
    lappend touched {*}$nets
    if {$net ne ""} {
      lappend changed [$home getName] [$net getName]
    }
    lassign [{*}$evaluate] fits score text
    puts $report "  kept $text"
    flush $report
  }
  puts $report "late_gate_taps [expr {[llength $changed] / 2}]"
  return [list [lsort -unique $changed] [lsort -unique $touched]]
}

# PORT REGISTERS AFTER THE LEAF SPLIT
# The slow leaf split (split_slow_clock_leaves) comes after the port register
# taps, and each new buffer adds its delay to the registers below it. In run
# 22's base outline u_core_reset_sync/meta stood 36.8 ps after the mean at
# SS on clknet_leaf_39_core_clk_regs, whose driver stands 93 um away at the
# die's edge; the split gave it a buffer of its own, and sign-off read it
# 50.1 ps late (limit 44.4). A port register still later than target here
# has its leaf's driver (a buffer) moved to the net above the buffer that
# drives its present net, one stage up, and kept there where the leaf's port
# registers then stand within target on both sides, its clock pins keep
# slew_limit at SS, and every other port register stays within target or
# within the worst offset that they had before the move. Returns the names
# of the nets whose pins changed.
proc advance_late_port_leaves {block registers means target slew_limit report} {
  set port_set {}
  foreach iterm $registers {
    dict set port_set $iterm 1
  }
  set changed {}
  set done {}
  foreach iterm $registers {
    set range [port_offset_range [list $iterm] $means]
    if {$range eq "" || max([lindex $range 1], [lindex $range 3]) <= $target} continue
    set leaf [$iterm getNet]
    if {[dict exists $done [$leaf getName]]} continue
    dict set done [$leaf getName] 1
    set input [clock_net_input $leaf]
    if {$input eq "" || ![regexp {^BUF} [[[$input getInst] getMaster] getName]]} {
      puts $report "register [$iterm getName] [format_range $range]: its leaf has no buffer driver, left"
      continue
    }
    set home [$input getNet]
    set up_input [clock_net_input $home]
    if {$up_input eq "" || ![regexp {^BUF} [[[$up_input getInst] getMaster] getName]]} {
      puts $report "register [$iterm getName] [format_range $range]: no buffer above [$home getName], left"
      continue
    }
    # The round adds and resizes cells only, so a buffer that is the only
    # load of its net stays, since its driver would be left without loads.
    if {[llength [$home getITerms]] <= 2} {
      puts $report "register [$iterm getName] [format_range $range]: [[$input getInst] getName] is the only load of [$home getName], left"
      continue
    }
    set up [$up_input getNet]
    lassign [clock_subtree $leaf] pins macro
    set ports [ports_among $pins $port_set]
    set others [lmap other $registers {
      if {[lsearch -exact $ports $other] >= 0} continue
      set other
    }]
    set others_before [range_worst [port_offset_range $others $means]]
    move_clock_input $input $up
    set after [port_offset_range $ports $means]
    set others_after [range_worst [port_offset_range $others $means]]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property [iterm_pin $pin] slew_max])}]
    }
    set keep [expr {$after ne "" && [range_worst $after] <= $target && $slew <= $slew_limit
      && $others_after <= max($target, $others_before)}]
    puts $report [format "register %s: %s from %s to %s: %s -> %s, slew %.1f, others within %.1f -> %.1f%s" \
      [$iterm getName] [[$input getInst] getName] [$home getName] [$up getName] [format_range $range] \
      [format_range $after] $slew $others_before $others_after [expr {$keep ? "" : ", put back"}]]
    if {$keep} {
      lappend changed [$home getName] [$up getName]
    } else {
      move_clock_input $input $home
    }
    flush $report
  }
  puts $report "late_leaves_moved_up [expr {[llength $changed] / 2}]"
  return [lsort -unique $changed]
}

# EARLY PORT REGISTERS
# A port register still earlier than -target once the taps and the leaf
# split are done gets clock buffers in series in front of its clock pin:
# the early port registers of each leaf, in groups of at most 12 within
# 40 um, move to a new buffer at their centroid, and further buffers go in
# front of that one, until the group's earliest register stands within aim
# of the mean. A buffer is not added where the group's latest register
# would then pass target, by the delay that the last buffer added (15 ps
# before the first). In run 22's base outline the time reference toggle
# synchronizer's first stage (u_timebase/u_toggle_sync/meta) stands at the
# die's lower edge, with no leaf of the register tree within 60 um; its
# buffer hung on an early trunk branch (95.0 ps before the mean at SS), the
# only later tap within 40 um took it to 51.5 ps at the round's estimate,
# and sign-off read 68.7 ps (limit 44.4). The buffers are the tree's own
# BUFx12f. Tried on run 22's final base database with sign-off run 18's
# extraction, each added 16 to 22 ps at SS: 28 buffers in 11 groups took the
# worst port register from 68.7 to 35.6 ps at that estimate, the core reset
# synchronizer's move one stage up (above) included. The new nets join ::split_clock_nets, so that they are marked as
# clock nets and their registers take the wider hold uncertainty of
# widen_hold_below_changed_nets. Returns the number of buffers added.
proc delay_early_port_registers {block registers means target aim slew_limit max_stages prefix report} {
  set dbu [$block getDbUnitsPerMicron]
  set by_net {}
  foreach iterm $registers {
    set range [port_offset_range [list $iterm] $means]
    if {$range eq "" || min([lindex $range 0], [lindex $range 2]) >= -$target} continue
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set added 0
  set group 0
  dict for {name iterms} $by_net {
    foreach members [group_by_place $iterms 12 [expr {40 * $dbu}]] {
      set range [port_offset_range $members $means]
      puts $report "net $name group $group port_registers [llength $members] [format_range $range]"
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [lrange [$iterm getAvgXY] 1 2] member_x member_y
        incr sum_x $member_x
        incr sum_y $member_y
      }
      set location [list [expr {$sum_x / [llength $members] / double($dbu)}] \
        [expr {$sum_y / [llength $members] / double($dbu)}]]
      set load_pins [lmap iterm $members {iterm_pin $iterm}]
      set step 15.0
      for {set stage 0} {$stage < $max_stages} {incr stage} {
        set low [expr {min([lindex $range 0], [lindex $range 2])}]
        set high [expr {max([lindex $range 1], [lindex $range 3])}]
        if {$low >= -$aim} break
        if {$high + $step > $target} {
          puts $report [format "  stops: the latest register at %+.1f and %.1f ps a buffer" $high $step]
          break
        }
        set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
          -buffer_name ${prefix}_${group}_$stage -net_name ${prefix}_${group}_${stage}_net -location $location]
        set cell [sta::sta_to_db_inst $buffer]
        if {$cell eq "NULL" || $cell eq ""} {
          error "insert_buffer gave no cell for ${prefix}_${group}_$stage"
        }
        lappend ::split_clock_nets [[[$cell findITerm Y] getNet] getName]
        incr added
        set load_pins [list [iterm_pin [$cell findITerm A]]]
        set after [port_offset_range $members $means]
        set step [expr {max([lindex $after 0] - [lindex $range 0], [lindex $after 2] - [lindex $range 2])}]
        set slew 0.0
        foreach iterm $members {
          set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max])}]
        }
        puts $report [format "  %s: %s, slew %.1f" [$cell getName] [format_range $after] $slew]
        if {$slew > $slew_limit} {
          error "[$cell getName] leaves its registers at $slew ps of slew at SS (limit $slew_limit)"
        }
        set range $after
      }
      flush $report
      incr group
    }
  }
  puts $report "early_port_buffers $added"
  return $added
}
