if {[catch {

# INPUTS
foreach name {DB SPEF CORNER MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF TT}} {
  error "CORNER is $corner, not SS, FF or TT"
}
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}
set constraints [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]

# The libraries are those of sign-off's own timing session for this corner
# and mode, found beside the SPEF. Its sequential libraries are edited copies
# whose clock gate arcs carry no condition, and the kit's originals would time
# the gated clocks differently.
set session [file join [file dirname [file dirname $::env(SPEF)]] timing $mode $corner sta.tcl]
foreach file [list $::env(DB) $::env(SPEF) $constraints $session] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
set libraries {}
set settings [open $session]
while {[gets $settings line] >= 0} {
  if {[regexp {^set ::so::libs (\[list .*\])$} $line -> words]} {
    set libraries [subst $words]
  }
}
close $settings
if {![llength $libraries]} {
  error "no library list in $session"
}
foreach library $libraries {
  if {![file readable $library]} {
    error "cannot read library $library"
  }
}

# LOAD
suppress_message STA 1212
suppress_message ORD 2056
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
if {$divider eq ""} {
  error "no DIVIDER line in $::env(SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# The kit's supply ports are among the ports, and a load on one crashes the
# timer, so loads on them are dropped as sign-off drops them.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
  } $command]
}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast TT typical} $corner]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $constraints
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Sign-off reads its SPEF again after the constraints, because the arrivals
# that they ask for fix each net's reduced model before set_load is applied.
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot parse report_parasitic_annotation: $annotation"
}

set report [open $::env(OUT) w]
set cells [open $::env(OUT).cells.tsv w]
puts $cells "instance\tmaster\tarea_um2\tgroup\tkind"
puts $report "clock_census corner $corner mode $mode"
puts $report "database $::env(DB)"
puts $report "parasitics $::env(SPEF) (unannotated drivers $unannotated, partially unannotated $partial)"
puts $report "constraints $constraints"
puts $report "libraries as read by $session:"
foreach library $libraries {
  puts $report "  $library"
}
puts $report "analysis on_chip_variation, every clock propagated"

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc db_inst {pin} {
  sta::sta_to_db_inst [$pin instance]
}

proc sta_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the timer has no pin $name"
  }
  return $pin
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

# The clock gate above a clock net: the first ICG up the chain of buffers,
# inverters and delay cells, or ungated where the chain reaches a port.
array set gate_above {}
proc gate_of {net} {
  if {$net eq "NULL"} {
    return unknown
  }
  set name [$net getName]
  if {[info exists ::gate_above($name)]} {
    return $::gate_above($name)
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set gate [expr {[llength [$net getBTerms]] ? "ungated" : "unknown"}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set gate [gate_of [[$inst findITerm A] getNet]]
    } else {
      set gate unknown
    }
  }
  set ::gate_above($name) $gate
  return $gate
}

proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc statistics {values} {
  if {![llength $values]} {
    error "statistics of an empty set"
  }
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]
}

# A. HOLD CELLS
set hold_cells {}
set side_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|/)hold\d+$} $name]} {
    dict set hold_cells $name $inst
  } elseif {[regexp {(^|/)sidehold_\d+_} $name]} {
    dict set side_cells $name $inst
  }
}
if {![dict size $hold_cells]} {
  error "no hold cells (hold<N>) in $::env(DB)"
}

# Worst hold path per endpoint
set worst_hold {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end_name [get_full_name [$path_end pin]]
  set slack [$path_end slack]
  if {![dict exists $worst_hold $end_name] || $slack < [lindex [dict get $worst_hold $end_name] 0]} {
    dict set worst_hold $end_name [list $slack [get_property $path_end startpoint] [$path_end pin]]
  }
}
if {![dict size $worst_hold]} {
  error "no hold paths found"
}

# Chains: the cells whose inputs come from no other hold cell start a chain,
# and each chain is followed forward through hold cells to its load pins.
set chain_heads {}
dict for {name inst} $hold_cells {
  set input [$inst findITerm A]
  set driver ""
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  if {$driver eq "" || ![dict exists $hold_cells $driver]} {
    lappend chain_heads $inst
  }
}

set classes {
  scan_hop "scan hop: SI pin, launched by a flop"
  same_leaf "register to register, same clock leaf net"
  same_gate "register to register, other leaf of the same gate subtree (or both ungated)"
  cross_gate "register to register, across a gate subtree boundary"
  gate_clone "  of which between a gate and its own clone"
  macro_in "into a macro input"
  macro_out "out of a macro"
  port "from or to a port"
  gate_enable "into a clock gate enable"
  other_end "other endpoint"
  no_path "no hold path found"
}
foreach key [dict keys $classes] {
  set class_cells($key) 0
  set class_area($key) 0.0
  set class_ends($key) {}
  set class_members($key) {}
}
set classed_cells 0
foreach head $chain_heads {
  set members {}
  set loads {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    lappend members $inst
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[dict exists $hold_cells [[$iterm getInst] getName]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads [sta_pin [$iterm getName /]]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend loads [sta_pin [$bterm getName]]
    }
  }

  # Endpoints: the load pin itself where it ends timing, or else the ends of
  # its fan-out; the worst of them by hold slack classes the chain.
  set worst ""
  foreach load $loads {
    set ends {}
    if {[dict exists $worst_hold [get_full_name $load]]} {
      lappend ends [get_full_name $load]
    } else {
      foreach pin [get_fanout -from $load -endpoints_only -flat] {
        lappend ends [get_full_name $pin]
      }
    }
    foreach end_name $ends {
      if {![dict exists $worst_hold $end_name]} continue
      set entry [dict get $worst_hold $end_name]
      if {$worst eq "" || [lindex $entry 0] < [lindex $worst 0]} {
        set worst [list {*}$entry $end_name]
      }
    }
  }

  set class no_path
  set clone_pair 0
  if {$worst ne ""} {
    lassign $worst slack start end end_name
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    set start_inst [expr {$start_port ? "" : [db_inst $start]}]
    set end_inst [expr {$end_port ? "" : [db_inst $end]}]
    if {$start_port || $end_port} {
      set class port
    } elseif {[is_macro $start_inst]} {
      set class macro_out
    } elseif {[is_macro $end_inst]} {
      set class macro_in
    } elseif {[string match ICG* [[$end_inst getMaster] getName]]} {
      set class gate_enable
    } elseif {![is_register $end_inst] || ![is_register $start_inst]} {
      set class other_end
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
      set class scan_hop
    } else {
      set launch_net [clock_net_of $start_inst]
      set capture_net [clock_net_of $end_inst]
      set launch_gate [gate_of $launch_net]
      set capture_gate [gate_of $capture_net]
      if {$launch_net ne "NULL" && $launch_net eq $capture_net} {
        set class same_leaf
      } elseif {$launch_gate eq $capture_gate} {
        set class same_gate
      } else {
        set class cross_gate
        regsub {^clone_\d+_} $launch_gate {} launch_origin
        regsub {^clone_\d+_} $capture_gate {} capture_origin
        set clone_pair [expr {$launch_origin eq $capture_origin}]
      }
    }
    lappend class_ends($class) $end_name
    if {$clone_pair} {
      lappend class_ends(gate_clone) $end_name
    }
  }
  foreach inst $members {
    set area [area_of $inst]
    incr class_cells($class)
    lappend class_members($class) [$inst getName]
    set class_area($class) [expr {$class_area($class) + $area}]
    if {$clone_pair} {
      incr class_cells(gate_clone)
      set class_area(gate_clone) [expr {$class_area(gate_clone) + $area}]
    }
    puts $cells [join [list [$inst getName] [[$inst getMaster] getName] [format %.4f $area] hold $class] \t]
    incr classed_cells
  }
}
if {$classed_cells != [dict size $hold_cells]} {
  error "hold chains hold $classed_cells cells of [dict size $hold_cells]: a chain closes on itself"
}

set hold_area 0.0
dict for {name inst} $hold_cells {
  set hold_area [expr {$hold_area + [area_of $inst]}]
}
puts $report "\nA. HOLD CELLS"
puts $report "Hold cells are the instances named hold<N> at any level. A chain starts at a hold cell fed by no"
puts $report "other hold cell and takes every hold cell below it. Its load pins that end timing are its endpoints;"
puts $report "for any other load pin the timing endpoints of its fan-out are. The chain is classed by the endpoint"
puts $report "with the worst hold slack and that endpoint's worst hold path ($corner, $mode). Classes are tested in"
puts $report "the order port, macro start, macro end, gate enable, SI pin, clock leaf and gate subtree."
puts $report [format "hold_cells %d area_um2 %.3f chains %d" [dict size $hold_cells] $hold_area [llength $chain_heads]]
puts $report [format "%-78s %7s %10s %9s" class cells area_um2 endpoints]
dict for {key label} $classes {
  puts $report [format "%-78s %7d %10.3f %9d" $label $class_cells($key) $class_area($key) \
    [llength [lsort -unique $class_ends($key)]]]
}
set side_area 0.0
dict for {name inst} $side_cells {
  set side_area [expr {$side_area + [area_of $inst]}]
  puts $cells [join [list $name [[$inst getMaster] getName] [format %.4f [area_of $inst]] side_hold side_hold] \t]
}
foreach key {no_path other_end} {
  if {$class_cells($key)} {
    puts $report "$key cells: [lrange $class_members($key) 0 9]"
  }
}
puts $report [format "side-branch hold cells (sidehold_*, not in the classes above) %d area_um2 %.3f" \
  [dict size $side_cells] $side_area]

# B. CLOCK NETWORK CELLS
# A clock network cell is any cell with an output pin that carries a clock.
set kinds {
  gate "clock gates (ICG)"
  gate_clone "clock gate clones (clone_*)"
  gate_delay "HB delay cells at gate clock pins (clkdelay_gate_*)"
  macro_pad "BUFx2 pads before macro clock buffers (clkpad_macro_*)"
  macro_buffer "macro clock buffers (clkbuf_macro_*)"
  eco_macro "ECO buffers before macro clock buffers (clkpad_late_*)"
  eco_port "ECO port-register buffers (clkport_eco*)"
  eco_leaf "ECO leaf-split buffers (clkleaf_eco*)"
  leaf_split "leaf-split buffers (clkleaf_*)"
  tree_core "tree buffers and inverters of core_clk (clkbuf_*, delaybuf_*)"
  tree_tref "tree buffers and inverters of tref_clk (clkbuf_*)"
  trunk "trunk repeaters (clktrunk_*)"
  repeater "repair repeaters on clock nets (wire*, max_length*)"
  other "other cells driving a clock net"
}
foreach key [dict keys $kinds] {
  set kind_cells($key) 0
  set kind_area($key) 0.0
  set kind_masters($key) {}
}
set clock_cell_names {}
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
  set clocked 0
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta_pin [$iterm getName /]]
    if {[sta::is_clock $pin]} {
      set clocked 1
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {!$clocked} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind [expr {[string match clone_* $name] ? "gate_clone" : "gate"}]
  } elseif {[regexp {(^|/)clkdelay_gate_} $name]} {
    set kind gate_delay
  } elseif {[regexp {(^|/)clkpad_macro_} $name]} {
    set kind macro_pad
  } elseif {[regexp {(^|/)clkbuf_macro_} $name]} {
    set kind macro_buffer
  } elseif {[regexp {(^|/)clkpad_late_} $name]} {
    set kind eco_macro
  } elseif {[regexp {(^|/)clkport_eco} $name]} {
    set kind eco_port
  } elseif {[regexp {(^|/)clkleaf_eco} $name]} {
    set kind eco_leaf
  } elseif {[regexp {(^|/)clkleaf_} $name]} {
    set kind leaf_split
  } elseif {[regexp {(^|/)(clkbuf|delaybuf)_} $name] && [regexp {^(BUF|INV)} $master]} {
    set kind [expr {[lsort -unique $clocks] eq "tref_clk" ? "tree_tref" : "tree_core"}]
  } elseif {[regexp {(^|/)clktrunk_} $name]} {
    set kind trunk
  } elseif {[regexp {(^|/)(wire|max_length)\d+$} $name]} {
    set kind repeater
  } else {
    set kind other
  }
  set area [area_of $inst]
  incr kind_cells($kind)
  set kind_area($kind) [expr {$kind_area($kind) + $area}]
  dict incr kind_masters($kind) $master
  dict set clock_cell_names $name 1
  puts $cells [join [list $name $master [format %.4f $area] clock $kind] \t]
}
if {![dict size $clock_cell_names]} {
  error "no cell drives a clock net"
}

# Loads on clock nets other than clock pins
set odd_loads {}
foreach name [dict keys $clock_cell_names] {
  set inst [$block findInst $name]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[dict exists $clock_cell_names [$load getName]] || $pin_name in {CLK clk}} continue
      lappend odd_loads [$iterm getName /]
    }
  }
}

puts $report "\nB. CLOCK NETWORK CELLS"
puts $report "Every cell with an output pin that carries a clock in this session, classed by name and master."
puts $report [format "%-68s %6s %10s  %s" kind cells area_um2 masters]
set total_cells 0
set total_area 0.0
dict for {key label} $kinds {
  set masters [join [lmap {master count} [lsort -stride 2 $kind_masters($key)] {format %s:%d $master $count}] " "]
  puts $report [format "%-68s %6d %10.3f  %s" $label $kind_cells($key) $kind_area($key) $masters]
  incr total_cells $kind_cells($key)
  set total_area [expr {$total_area + $kind_area($key)}]
}
puts $report [format "%-68s %6d %10.3f" total $total_cells $total_area]
puts $report "loads on clock nets other than clock pins: [llength $odd_loads] [lrange $odd_loads 0 9]"

# C. CLOCK ARRIVALS
# The arrival is the project's own port-budget figure: the active edge at the
# pin, midway between its early and late propagated arrival, from the ideal
# edge at the clock port with no source latency.
set latencies [::clock_arrival::latencies {}]
if {![dict exists $latencies core_clk]} {
  error "core_clk reaches no register clock pin"
}
set register_times {}
set macro_times {}
set by_gate {}
set named {}
dict for {pin corners} [dict get $latencies core_clk] {
  if {[dict size $corners] != 1} {
    error "[get_full_name $pin] has arrivals at [dict size $corners] corners"
  }
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set inst [db_inst $pin]
  if {[is_macro $inst]} {
    lappend macro_times $time
    lappend macro_named [list $time [get_full_name $pin]]
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lappend register_times $time
  lappend named [list $time [get_full_name $pin]]
  dict lappend by_gate [gate_of [clock_net_of $inst]] $time
}
puts $report "\nC. CLOCK ARRIVALS (core_clk, ps, $corner, $mode)"
puts $report "Midway between the early and late propagated arrival of the active edge, as the port budgets take it."
puts $report [format "%-60s %6s %8s %8s %8s" group pins min mean max]
foreach {label times} [list "core_clk registers" $register_times "macros" $macro_times] {
  lassign [statistics $times] low mean high count
  puts $report [format "%-60s %6d %8.1f %8.1f %8.1f" $label $count $low $mean $high]
}
puts $report "per gate subtree (registers only):"
foreach gate [lsort [dict keys $by_gate]] {
  lassign [statistics [dict get $by_gate $gate]] low mean high count
  puts $report [format "  %-58s %6d %8.1f %8.1f %8.1f" $gate $count $low $mean $high]
}
set ordered [lsort -real -index 0 $named]
puts $report "20 latest registers:"
foreach entry [lrange [lreverse $ordered] 0 19] {
  puts $report [format "  %8.1f %s" {*}$entry]
}
puts $report "20 earliest registers:"
foreach entry [lrange $ordered 0 19] {
  puts $report [format "  %8.1f %s" {*}$entry]
}
puts $report "macros:"
foreach entry [lsort -real -index 0 $macro_named] {
  puts $report [format "  %8.1f %s" {*}$entry]
}
if {[dict exists $latencies tref_clk]} {
  set tref_times [lmap corners [dict values [dict get $latencies tref_clk]] {expr {[lindex [dict values $corners] 0] * 1e12}}]
  lassign [statistics $tref_times] low mean high count
  puts $report [format "%-60s %6d %8.1f %8.1f %8.1f" "tref_clk registers" $count $low $mean $high]
}

# D. CELL COUNT AND AREA
set standard_cells 0
set standard_area 0.0
set macro_cells 0
set macro_area 0.0
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master -> family]} {
    dict incr excluded $family
    continue
  }
  if {[is_macro $inst]} {
    incr macro_cells
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } else {
    incr standard_cells
    set standard_area [expr {$standard_area + [area_of $inst]}]
  }
}
if {!$standard_cells || !$macro_cells} {
  error "cell count found $standard_cells standard cells and $macro_cells macros"
}
puts $report "\nD. CELL COUNT AND AREA"
puts $report [format "standard_cells %d area_um2 %.3f" $standard_cells $standard_area]
puts $report [format "macros %d area_um2 %.3f" $macro_cells $macro_area]
puts $report "excluded by master name: [join [lmap {family count} $excluded {format "%s* %d" $family $count}] {, }]"
foreach family {FILLER TAPCELL DECAP} {
  if {![dict exists $excluded $family]} {
    puts $report "no $family* cells present"
  }
}

close $cells
close $report
puts "clock_census: $::env(OUT)"

} message]} {
  puts stderr "clock_census: error: $message"
  exit 1
}
