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
