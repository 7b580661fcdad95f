# Loaded nets that report_parasitic_annotation lists. Nets with a driver and
# no load have no wire, and are listed too.
proc unannotated_loaded_nets {report_path} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set report [open $report_path w]
  puts -nonewline $report $text
  close $report
  if {[regexp -all {Found \d+} $text] != 2} {
    error "report_parasitic_annotation gave no counts"
  }
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "report_parasitic_annotation names $name, which is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getITermCount] + [$db_net getBTermCount] > 1} {
      lappend missing [$db_net getName]
    }
  }
  return [lsort -unique $missing]
}

# Flat names hold slashes, so a SPEF whose divider is / names nets that the
# reader looks for in a hierarchy. Sign-off writes | instead, and the reader
# takes the file's divider.
proc read_corner_spefs {slow_spef fast_spef} {
  set spef [open $slow_spef]
  set divider /
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *NAME_MAP* $line]} break
  }
  close $spef
  sta::set_path_divider $divider
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  sta::set_path_divider /
}

proc write_electrical_figures {path} {
  set report [open $path a]
  puts $report "slew_violations [sta::max_slew_violation_count]"
  puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
  close $report
}

# CELL AND NET STATE
# Each cell's place and footprint, and each net's pins. A Vt swap keeps every
# pin shape, so the Vt suffix is left out of the footprint.
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] \
    [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  return [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}

# SLOW CLOCK PINS
# Where a register or clock gate sees more than limit_ps of slew at SS, the
# sinks of its net are grouped by place, at most six to a group within 40 um
# of half perimeter, and each group gets a BUFx12f of its own, named
# prefix_N_G and a number. A sink alone on a trunk net gets a buffer beside
# it. Returns the number of nets split, and writes one line a net.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|ICG)} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks are split in halves across the longer side of their box until each
# group holds at most size sinks within a box of at most span database units
# (half perimeter). In run 7 a split by y alone put sinks 190 um apart in x on
# one buffer.
proc group_by_place {sinks size span} {
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && [place_span $sinks] <= $span)} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]] {
    lindex $pair 1
  }]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [group_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [group_by_place [lrange $sorted $half end] $size $span]]
}

# Half perimeter of the sinks' box, in database units.
proc place_span {sinks} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_slow_clock_leaves {block limit_ps prefix report_path} {
  set slow_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set slow_nets [$net getName] $net
      }
    }
  }

  # insert_buffer keeps the estimator's record of changed nets, which edits
  # through odb alone leave inconsistent (EST-0104 in the next repair).
  set split_report [open $report_path w]
  set split 0
  dict for {net_name net} $slow_nets {
    set sinks [clock_sinks $net]
    if {![llength $sinks]} continue
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups [group_by_place $sinks 6 [expr {40 * $dbu}]]
    set group 0
    set widest 0
    foreach members $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach iterm $members {
        lassign [lrange [$iterm getAvgXY] 1 2] member_x member_y
        incr sum_x $member_x
        incr sum_y $member_y
        lappend pins [get_pins [$iterm getName]]
      }
      set widest [expr {max($widest, [place_span $members])}]
      set count [llength $members]
      set name ${prefix}_${split}_$group
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -buffer_name $name \
        -net_name ${name}_net \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]]
      # insert_buffer appends a number to the name, and a cell inside a
      # module's hierarchy is not found by its full name in the block.
      set cell [sta::sta_to_db_inst $buffer]
      if {$cell eq "NULL" || $cell eq ""} {
        error "insert_buffer gave no cell for $name"
      }
      lappend ::split_clock_nets [[[$cell findITerm Y] getNet] getName]
      incr group
    }
    puts $split_report [format "%s sinks %d buffers %d widest_group_um %.1f" $net_name [llength $sinks] \
      [llength $groups] [expr {$widest / double($dbu)}]]
    incr split
  }
  puts $split_report "nets_split $split"
  close $split_report
  return $split
}

# The split leaves' new nets are marked as clock nets once the repairs are
# done.
proc mark_split_clock_nets {block} {
  foreach name [lsort -unique $::split_clock_nets] {
    [$block findNet $name] setSigType CLOCK
  }
}
set ::split_clock_nets {}

# LEGALIZATION OF CHANGED CELLS
# Only new cells and cells of another footprint than in cells_before may move.
# They keep one site clear on either side.
proc legalize_changed_cells {block cells_before} {
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name] || [lindex [cell_state $inst] 3] ne [lindex [dict get $cells_before $name] 3]} {
      lappend moving $name
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells -quiet $moving] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ROUTED CHECKS AND EXTRACTED TIMING
# After a detailed route: antenna check, the router's markers in
# prefix_drc.rpt, unrouted nets, the database db_name.odb, OpenRCX extraction
# written as db_name.spef with | as divider, annotation check, path reports
# prefix_*.rpt and the stage report prefix.rpt with the change counts given
# as a dict.
proc routed_checks_and_reports {block output_dir db_name prefix counts} {
  global platform_dir
  set antenna_violations [check_antennas -report_file $output_dir/${prefix}_antennas.rpt]
  set drc_markers 0
  if {[file exists $output_dir/${prefix}_drc.rpt]} {
    set drc_file [open $output_dir/${prefix}_drc.rpt]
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
  write_db $output_dir/$db_name.odb

  # OpenRCX writes / as the divider. Its file is copied with | in its place.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output_dir/${db_name}_extracted.spef
  set extracted [open $output_dir/${db_name}_extracted.spef]
  set spef [open $output_dir/$db_name.spef w]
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
  file delete $output_dir/${db_name}_extracted.spef
  read_corner_spefs $output_dir/$db_name.spef $output_dir/$db_name.spef
  set missing [unannotated_loaded_nets $output_dir/${prefix}_annotation_final.rpt]
  if {[llength $missing]} {
    error "loaded nets without parasitics in $db_name.spef: [llength $missing], such as [lindex $missing 0]"
  }

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $output_dir/${prefix}_paths.rpt
  report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -format end > $output_dir/${prefix}_endpoints.rpt
  report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 \
    -format end > $output_dir/${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $output_dir/${prefix}_electrical.rpt
  write_stage_report $output_dir/$prefix.rpt $prefix
  write_electrical_figures $output_dir/$prefix.rpt
  set report [open $output_dir/$prefix.rpt a]
  dict for {key value} $counts {
    puts $report "$key $value"
  }
  puts $report "drc_markers $drc_markers"
  puts $report "antenna_violations $antenna_violations"
  puts $report "unrouted_nets $unrouted"
  close $report
}
