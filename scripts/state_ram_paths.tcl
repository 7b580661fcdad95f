# STATE MEMORY PATHS
# Worst slack of the four state memories' write side (paths into their
# inputs) and read side (paths through rd_out) at one corner of one mode,
# with the layout, Liberty, parasitics and constraints of a sign-off run's
# timing session. Setup at a slow corner, hold at a fast one.
#
#   env SIGNOFF_STA=build/signoff/full/timing/func/SS/sta.tcl REPORT=out.rpt \
#     openroad -no_splash -no_init -threads 1 -exit scripts/state_ram_paths.tcl
#
# The settings are the "set ::so::..." lines at the head of the session's
# script; nothing else of it is run here.
set settings [open $::env(SIGNOFF_STA)]
namespace eval ::so {}
set found 0
while {[gets $settings line] >= 0} {
  if {[regexp {^set ::so::(tcl|here|odb|libs|spef|sdc|vars|root|helper) } $line]} {
    eval $line
    incr found
  }
}
close $settings
if {$found < 9} {
  error "state_ram_paths: $::env(SIGNOFF_STA) gave $found of the nine settings"
}
foreach {name value} $::so::vars {
  set ::env($name) $value
}
set corner $::env(SIGNOFF_CORNER)
set side [expr {$::env(SIGNOFF_ROLE) eq "slow" ? "max" : "min"}]

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
foreach sdc $::so::sdc {
  read_sdc $sdc
}

set report [open $::env(REPORT) w]
set cells {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"] {
  dict set cells [get_full_name $cell] $cell
}
set rams [lsort [dict keys $cells]]
if {[llength $rams] != 4} {
  error "state_ram_paths: [llength $rams] state memories, not 4"
}
# Every input but the clock.
proc ram_inputs {cell} {
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  return $inputs
}
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]]
}
puts $report [format "%-40s %-6s %-5s %-6s %9s  %s" memory mode corner side "slack_ps" endpoint]
foreach ram $rams {
  set cell [dict get $cells $ram]
  set inputs [ram_inputs $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  lassign [worst $side -to $inputs] write_slack write_end
  lassign [worst $side -through $outputs] read_slack read_end
  puts $report [format "%-40s %-6s %-5s %-6s %9s  %s" $ram $::env(SIGNOFF_MODE) $corner write $write_slack $write_end]
  puts $report [format "%-40s %-6s %-5s %-6s %9s  %s" $ram $::env(SIGNOFF_MODE) $corner read $read_slack $read_end]
}
close $report
foreach ram $rams {
  set cell [dict get $cells $ram]
  set inputs [ram_inputs $cell]
  set report [open $::env(REPORT) a]
  puts $report "\nWORST WRITE PATH $ram"
  close $report
  report_checks -path_delay $side -to $inputs -digits 1 -fields {slew cap} -format full_clock_expanded \
    >> $::env(REPORT)
  set report [open $::env(REPORT) a]
  puts $report "\nWORST READ PATH $ram"
  close $report
  report_checks -path_delay $side -through [get_pins -of_objects $cell -filter "direction == output"] \
    -digits 1 -fields {slew cap} -format full_clock_expanded >> $::env(REPORT)
}
puts "state_ram_paths: $::env(REPORT)"
