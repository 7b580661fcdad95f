source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/9_eco2_unrouted.odb
set block [ord::get_db_block]
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_kit_rc
source [file join [file dirname [info script]] routing.tcl]
source $output_dir/eco2_counts.tcl
suppress_message RSZ 104

# NETS CLEARED AFTER A STOP
# The incremental route can stop on a pin without an access point
# (DRT-1231), on a net that the round did not change. Such a net is listed in
# eco2_retry_nets.txt, loses its wires as well (it keeps its guides), and the
# route starts again in a new session (flow.mk).
set retry_path $output_dir/eco2_retry_nets.txt
set cleared {}
if {[file exists $retry_path]} {
  set retry_file [open $retry_path]
  set cleared [lsort -unique [split [string trim [read $retry_file]] \n]]
  close $retry_file
}
foreach name $cleared {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2_retry_nets.txt names $name, which is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2_route: [llength $cleared] nets cleared after earlier stops"

# PIN VIA BAR ENDS
# The M4 bar of a state memory pin via (flow/state_pin_access.tcl) is 24 nm
# wide, so its outer end is an end of line, and M4's LEF58_EOLKEEPOUT
# (CORNERONLY, 24.25 nm to the side) keeps other M4 out of its corners. In
# release 1.1's clean build (run 12) both ECO routes placed another address
# net's VIA45 on the next M5 track and the next M4 track beyond the end of
# S2's addr_in[0] bar, 13 nm from its corner, and kept the marker through 64
# passes, however many nets around it were cleared. While this route runs, V3
# and V4 are blocked at each bar end's corners, over the cuts of the vias on
# the M5 tracks one pitch to each side and on the M4 tracks from one pitch
# behind the end to one beyond it (72 x 36 nm boxes, 18 nm or more from any
# cut of the pin via). Only via landings are kept out; wires may pass. The
# blockages are removed before the database is written.
set tech [$block getTech]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set xc [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set yc [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMax] == [$outline yMax]} {
      set y0 [expr {$yc + 84}]
      set y1 [expr {$yc + 156}]
    } else {
      set y0 [expr {$yc - 156}]
      set y1 [expr {$yc - 84}]
    }
    foreach layer {V3 V4} {
      foreach {x0 x1} [list [expr {$xc - 66}] [expr {$xc - 30}] [expr {$xc + 30}] [expr {$xc + 66}]] {
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      }
    }
  }
}
puts "eco2_route: [llength $keepouts] via blockages at the state memory pin via bar ends"

# DETAILED ROUTE
# Nets that kept their wires stay as they are; the router routes the rest.
# The error names only its code, so the pin is read from the router's log.
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $output_dir/eco2_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 names pin $pin_name, whose cell is not in the database"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "DRT-1231 names pin $pin_name, which has no net"
  }
  set name [[$iterm getNet] getName]
  if {$name in $cleared} {
    error "DRT-1231 again on pin $pin_name, whose net $name was already cleared"
  }
  set retry_file [open $retry_path a]
  puts $retry_file $name
  close $retry_file
  puts "eco2_route: DRT-1231 on $pin_name; net $name is cleared in the next attempt"
  exit 3
}

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# NETS WITH MARKERS AFTER THE ROUTE
# A marker that the route leaves names its nets, and the signal nets whose
# global-route guides reach within 0.5 um of it share its place. If any of
# them was not yet cleared, they are listed like a stopped route's net and
# the route starts again. In release 1.1's clean build (run 12) one marker at
# S2's pin row came back between the same two nets when only they were
# cleared, so the nets around it are cleared too, clock nets aside. Once
# every such net has been cleared, the markers stand and the reports count
# them.
set marked {}
set dbu [$block getDbUnitsPerMicron]
set marker_boxes {}
if {[file exists $output_dir/eco2_drc.rpt]} {
  set drc_file [open $output_dir/eco2_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $cleared && $name ni $marked} {
          lappend marked $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend marker_boxes [lmap value [list [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] {
        expr {round($value * $dbu)}
      }]
    }
  }
  close $drc_file
}
if {[llength $marker_boxes]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    if {$name in $cleared || $name in $marked} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach window $marker_boxes {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend marked $name
        break
      }
    }
  }
}
if {[llength $marked]} {
  set retry_file [open $retry_path a]
  foreach name $marked {
    puts $retry_file $name
  }
  close $retry_file
  puts "eco2_route: [llength $marker_boxes] markers; [llength $marked] nets at them not yet cleared ([join $marked { }]); they are cleared in the next attempt"
  exit 3
}

routed_checks_and_reports $block $output_dir 9_eco2 eco2 \
  [dict merge $eco2_counts [dict create nets_cleared_after_stops [llength $cleared]]]
