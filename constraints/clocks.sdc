source /opt/signoff/sdc.tcl

if {![info exists timing_mode]} {
  set timing_mode func
}

# CLOCKS
if {$timing_mode eq "shift"} {
  set core_period 10000
  set tref_period 10000
} else {
  set core_period 888
  set tref_period 3200
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tref_clk -period $tref_period [get_ports tref_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the logic's derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
