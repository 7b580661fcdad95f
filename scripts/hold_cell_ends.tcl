# Usage: openroad -exit scripts/hold_cell_ends.tcl with DB, CELLS (the cell
# table of make clock-census) and KIND (a kind of that table, such as port or
# macro_in) set. Counts that kind's hold cells by the input ports behind them
# and the endpoints or macro masters ahead of them.
set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/platform.tcl
source $flow/corners.tcl
read_db $::env(DB)
read_corner_liberty
set table [open $::env(CELLS)]
gets $table
set count {}
set cells 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master area group kind
  if {$kind ne $::env(KIND)} continue
  incr cells
  set ends {}
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      regsub {\[.*} [get_full_name $pin] {} key
      dict set ends "out:$key" 1
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set ends [[$inst getMaster] getName] 1
    } else {
      regsub {\[.*|\$.*} [get_full_name [$pin instance]] {} key
      dict set ends "$key/[get_name [$pin port]]" 1
    }
  }
  set starts {}
  foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      regsub {\[.*} [get_full_name $pin] {} key
      dict set starts "in:$key" 1
    }
  }
  dict incr count "[join [lsort [dict keys $starts]] +] -> [join [lrange [lsort [dict keys $ends]] 0 2] +]"
}
close $table
if {!$cells} {
  error "no cells of kind $::env(KIND) in $::env(CELLS)"
}
foreach entry [lsort -integer -decreasing -index 1 [lmap {key value} $count {list $key $value}]] {
  puts [format "%6d  %s" [lindex $entry 1] [lindex $entry 0]]
}
