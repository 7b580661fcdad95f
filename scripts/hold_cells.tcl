# Usage: openroad -exit scripts/hold_cells.tcl with DB set to a database.
# Prints the cells that hold repair named (hold and a number, at any level)
# and those whose chain of such cells ends on an SRAM pin.
read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc feeds_macro {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return 1
      }
      if {[is_hold_cell $load]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

set total 0
set top_level 0
set at_macros 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr total
  if {[string match hold* [$inst getName]]} {
    incr top_level
  }
  if {[feeds_macro $inst]} {
    incr at_macros
  }
}
puts "hold_cells $total top_level $top_level at_macro_inputs $at_macros db $::env(DB)"
