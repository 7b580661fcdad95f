if {[catch {

# INPUTS
foreach name {POWER DB CELLS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set power_dir [file normalize $::env(POWER)]
foreach file [list $power_dir/power.tcl $power_dir/instances.tsv $power_dir/ports.sdc $power_dir/clocks.log \
    $power_dir/mode.sdc $::env(DB) $::env(CELLS)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# The settings are the "set ::so::..." lines at the head of sign-off's power
# script; nothing else of it is run here.
namespace eval ::so {}
set found {}
set settings [open $power_dir/power.tcl]
while {[gets $settings line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line -> key]} {
    eval $line
    lappend found $key
  }
}
close $settings
if {[llength [lsort -unique $found]] != 4} {
  error "$power_dir/power.tcl gave the settings [lsort -unique $found], not libs, odb, spef and annotate"
}
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate]] {
  if {![file readable $file]} {
    error "cannot read $file, named by $power_dir/power.tcl"
  }
}
set given [lindex [exec md5sum $::env(DB)] 0]
set read_by_signoff [lindex [exec md5sum $::so::odb] 0]
if {$given ne $read_by_signoff} {
  error "$::env(DB) is not the database that sign-off's power run read ($::so::odb)"
}

# CELL LISTS
set cell_group {}
set cell_kind {}
set lists [open $::env(CELLS)]
gets $lists header
if {$header ne "instance\tmaster\tarea_um2\tgroup\tkind"} {
  error "$::env(CELLS) does not begin with the clock census header"
}
while {[gets $lists line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "cannot parse $::env(CELLS): $line"
  }
  lassign $fields name master area group kind
  set name [string map {\\ {}} $name]
  dict set cell_group $name $group
  dict set cell_kind $name $kind
}
close $lists
foreach group {clock hold} {
  if {[lsearch -exact [dict values $cell_group] $group] < 0} {
    error "$::env(CELLS) lists no $group cells"
  }
}

set signoff_clock {}
set log [open $power_dir/clocks.log]
while {[gets $log line] >= 0} {
  if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
    dict set signoff_clock $name 1
  }
}
close $log
if {![dict size $signoff_clock]} {
  error "no GROUP clock lines in $power_dir/clocks.log"
}

# INSTANCE POWER TABLE
set table [open $power_dir/instances.tsv]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $power_dir/instances.tsv: $header"
}
set parts {internal switching leakage total}
foreach sum {all clock signoff_clock hold side_hold macro} {
  foreach part $parts {
    set power($sum,$part) 0.0
  }
  set members($sum) 0
}
set kind_power {}
set rows 0
set seen {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "cannot parse instances.tsv line [expr {$rows + 2}]: $line"
  }
  set values [lrange $fields 2 5]
  foreach value $values {
    if {![string is double -strict $value]} {
      error "cannot parse instances.tsv line [expr {$rows + 2}]: $line"
    }
  }
  set name [lindex $fields 0]
  set sums all
  if {[dict exists $cell_group $name]} {
    lappend sums [dict get $cell_group $name]
    dict set seen $name 1
    if {[dict get $cell_group $name] eq "clock"} {
      set kind [dict get $cell_kind $name]
      dict set kind_power $kind [expr {[dict exists $kind_power $kind] ? [dict get $kind_power $kind] + [lindex $values 3] : [lindex $values 3]}]
      dict incr kind_count $kind
    }
  }
  if {[dict exists $signoff_clock $name]} {
    lappend sums signoff_clock
  }
  if {[string match fakeram7_* [lindex $fields 1]]} {
    lappend sums macro
  }
  foreach sum $sums {
    foreach part $parts value $values {
      set power($sum,$part) [expr {$power($sum,$part) + $value}]
    }
    incr members($sum)
  }
  incr rows
}
close $table
if {!$rows} {
  error "$power_dir/instances.tsv has no rows"
}
set missing [lmap name [dict keys $cell_group] {if {[dict exists $seen $name]} continue; set name}]
if {[llength $missing]} {
  error "[llength $missing] listed cells are not in instances.tsv, such as [lindex $missing 0]"
}
if {$members(signoff_clock) != [dict size $signoff_clock]} {
  error "clocks.log names [dict size $signoff_clock] clock cells, instances.tsv holds $members(signoff_clock)"
}

# OPENSTA ON SIGN-OFF'S POWER INPUTS
suppress_message STA 1212
suppress_message ORD 2056
foreach library $::so::libs {
  read_liberty $library
}
read_db $::env(DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source $::so::annotate

proc power_groups {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      error "report_power has no $group row:\n$text"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        error "cannot parse the $group row of report_power:\n$text"
      }
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  return [list $groups $text]
}

lassign [power_groups] as_signoff as_signoff_text
set clocks_defined [llength [all_clocks]]

# ports.sdc defines no clock, and OpenSTA's clock group holds only cells
# whose pins carry a clock, so that group is also taken after the mode's own
# clocks from sign-off's mode.sdc are added. Every pin keeps its activity.
set mode_clocks 0
set sdc [open $power_dir/mode.sdc]
while {[gets $sdc line] >= 0} {
  if {[string match "create_clock *" $line]} {
    eval $line
    incr mode_clocks
  }
}
close $sdc
if {!$mode_clocks} {
  error "no create_clock in $power_dir/mode.sdc"
}
set_propagated_clock [all_clocks]
lassign [power_groups] with_clocks with_clocks_text

# REGISTER CLOCK PINS
# A register's internal power with the activity of every pin but its clock
# set to zero (duty kept, for the when conditions) is what its clock pin
# costs. The leaf wires and pin loads that the clock charges are in the
# drivers' switching power, within the clock network's share.
# Every duty is read before any is set, since each change makes the next
# read propagate the activities over the whole design again.
set register_clock_internal 0.0
set registers 0
set quiet {}
foreach inst [all_registers -cells] {
  set db [sta::sta_to_db_inst $inst]
  if {[[$db getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
    if {[get_property $pin direction] ni {input output}} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
  incr registers
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach inst [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set register_clock_internal [expr {$register_clock_internal + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
}
if {!$registers} {
  error "no registers found"
}

# REPORT
proc share {value total} {
  format "%10.4f mW %6.2f%%" [expr {$value * 1e3}] [expr {100.0 * $value / $total}]
}
set total $power(all,total)
set report [open $::env(OUT) w]
puts $report "power_census"
puts $report "instance power table $power_dir/instances.tsv, $rows rows (TT, the workload's activity)"
puts $report "cell lists $::env(CELLS)"
puts $report "OpenSTA inputs from $power_dir/power.tcl: [llength $::so::libs] libraries, $::env(DB) (same md5 as $::so::odb),"
puts $report "  $::so::spef, $power_dir/ports.sdc, $::so::annotate"

puts $report "\nTOTAL"
puts $report [format "instances.tsv sum %10.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
  [expr {$total * 1e3}] [expr {$power(all,internal) * 1e3}] [expr {$power(all,switching) * 1e3}] [expr {$power(all,leakage) * 1e3}]]
puts $report [format "report_power total, power.tcl's inputs %10.4f mW" [expr {[lindex [dict get $as_signoff Total] 3] * 1e3}]]
puts $report [format "report_power total, with the mode's clocks %10.4f mW" [expr {[lindex [dict get $with_clocks Total] 3] * 1e3}]]
puts $report "macros (fakeram7_*) [share $power(macro,total) $total] ($members(macro) instances)"

puts $report "\nCLOCK NETWORK"
puts $report "clock network cells of the census (group clock), summed from instances.tsv:"
dict for {kind value} $kind_power {
  puts $report [format "  %-14s %5d cells %s" $kind [dict get $kind_count $kind] [share $value $total]]
}
puts $report [format "  %-14s %5d cells %s" total $members(clock) [share $power(clock,total) $total]]
puts $report "sign-off's clock group (GROUP clock in clocks.log, func mode), summed from instances.tsv:"
puts $report [format "  %-14s %5d cells %s" total $members(signoff_clock) [share $power(signoff_clock,total) $total]]
set clock_as_signoff [lindex [dict get $as_signoff Clock] 3]
if {$clocks_defined} {
  puts $report "report_power Clock row, power.tcl's inputs: [share $clock_as_signoff $total]"
} else {
  puts $report [format "report_power Clock row, power.tcl's inputs: %s mW, not a measurement: ports.sdc defines no clock" \
    [expr {$clock_as_signoff * 1e3}]]
}
# With a clock defined, OpenSTA takes the clock network's activity from the
# clock and not from the workload, so this row is a share of its own total.
set clock_total [lindex [dict get $with_clocks Total] 3]
puts $report "report_power Clock row, with the mode's $mode_clocks clocks added: [share [lindex [dict get $with_clocks Clock] 3] $clock_total] of its own total"

puts $report "\nREGISTER CLOCK PINS"
puts $report "internal power of $registers registers with only their clock pin active (OpenSTA, same session):"
puts $report "  [share $register_clock_internal $total]"

puts $report "\nHOLD CELLS"
puts $report "hold<N> cells of the census, summed from instances.tsv:"
puts $report [format "  %5d cells %s" $members(hold) [share $power(hold,total) $total]]
puts $report "side-branch hold cells (sidehold_*):"
puts $report [format "  %5d cells %s" $members(side_hold) [share $power(side_hold,total) $total]]

puts $report "\nREPORT_POWER, POWER.TCL'S INPUTS"
puts $report $as_signoff_text
puts $report "REPORT_POWER, WITH THE MODE'S CLOCKS"
puts $report $with_clocks_text
close $report
puts "power_census: $::env(OUT)"

} message]} {
  puts stderr "power_census: error: $message"
  exit 1
}
