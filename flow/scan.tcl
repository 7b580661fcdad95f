source [file join [file dirname [info script]] platform.tcl]
set output_dir $::env(OUTPUT_DIR)
read_db $output_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The flow's scan_replace does not serve on ASAP7, and odb's swapMaster refuses
# masters with more pins, so each DFFHQN is rebuilt under its own name as the
# SDFH of the same drive and threshold. SDFH has QN only, like DFFHQN, so the
# function is unchanged and the chains invert between stages.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match ICG* $name]} {
    lappend unmapped "[$inst getName] ($name)"
  }
}
global_connect
if {[llength $unmapped]} {
  error "registers without a scan twin: [join [lrange $unmapped 0 9] {, }]"
}

# Every clock gate must take its test enable from scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has SE on [[[$inst findITerm SE] getNet] getName], not on scan_en"
  }
  incr gates
}

# SCAN OUTPUTS
# The RTL ties each scan output low. The tie cell and any buffer after it go
# now, and each port is joined to the end of its chain after global placement.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set driver ""
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      break
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    } else {
      error "[$bterm getName] is driven by [$driver getName] ($master), not by a tie cell"
    }
  }
}

set report [open $output_dir/scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "clock_gates $gates"
close $report
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"

write_db $output_dir/3_scan.odb
