# Usage: openroad -exit scripts/input_hold.tcl with DB, SPEF_SS, SPEF_FF and
# OUT set. Writes, for each header input register (u_ingress/in_*), its hold
# slack at FF on sign-off's extraction and the delay of the hold cells on its
# worst hold path, in ps.
set out_path [file normalize $::env(OUT)]
set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/platform.tcl
source $flow/corners.tcl
source $flow/eco_procs.tcl
read_db $::env(DB)
read_corner_liberty
set_kit_dont_use
set ::clock_tree_built 1
set_kit_rc
set_clock_wire_rc
estimate_parasitics -placement
read_corner_spefs $::env(SPEF_SS) $::env(SPEF_FF)
cd [file dirname $flow]
read_sdc constraints/flow.sdc
set out [open $out_path w]
set count 0
foreach pin [get_pins -hierarchical u_ingress/in_*/D] {
  set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
  if {$path_end eq ""} continue
  # The path end is read before any property query, which may free it.
  set slack [expr {[$path_end slack] * 1e12}]
  set points [[$path_end path] pins]
  set held 0.0
  foreach point $points {
    if {![regexp {^(.*hold\d+)/Y$} [get_full_name $point] -> cell]} continue
    set output [get_pins $cell/Y]
    set input [get_pins $cell/A]
    set held [expr {$held + min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                                [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  }
  puts $out [format "%s\t%.1f\t%.1f" [get_full_name $pin] $slack $held]
  incr count
}
close $out
if {!$count} {
  error "no header input registers in $::env(DB)"
}
puts "registers $count"
