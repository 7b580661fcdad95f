# Usage: openroad -exit scripts/hold_estimate.tcl with DB, OUT and PARA set.
# Writes the hold slack at FF at the output of every hold cell (hold and a
# number, at any level), one line each, in the flow's own session: with
# PARA=spef on sign-off's extraction (SPEF_SS and SPEF_FF), with PARA=grt on
# global route's estimate, routing again where the database holds no routes.
set out_path [file normalize $::env(OUT)]
set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/platform.tcl
source $flow/corners.tcl
source $flow/eco_procs.tcl
read_db $::env(DB)
set block [ord::get_db_block]
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
set_kit_rc
cd [file dirname $flow]
switch $::env(PARA) {
  spef {
    set_clock_wire_rc
    estimate_parasitics -placement
    read_corner_spefs $::env(SPEF_SS) $::env(SPEF_FF)
    read_sdc constraints/flow.sdc
  }
  grt {
    read_sdc constraints/flow.sdc
    source flow/routing.tcl
    set_global_routing_layer_adjustment M2-M7 0.25
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "no routes in the database ($message): global route again"
      source flow/state_pin_access.tcl
      pin_access
      global_route -congestion_iterations 100
      estimate_parasitics -global_routing
    }
  }
  default {
    error "PARA must be spef or grt, not $::env(PARA)"
  }
}
set out [open $out_path w]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
  set name [$inst getName]
  puts $out "$name\t[get_property [get_pins $name/Y] slack_min]"
  incr count
}
close $out
if {!$count} {
  error "no hold cells in $::env(DB)"
}
puts "hold cells $count"
