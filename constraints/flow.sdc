set timing_mode func
source [file join [file dirname [info script]] clocks.sdc]

# scan_en is left free, because an ICG whose SE is held at 1 passes no clock
# edge in OpenSTA and the registers behind it would get no hold repair.

source [file join [file dirname [info script]] interfaces.sdc]

# SCAN ENABLE
# scan_en changes only around shift, whose mode times it against a 10 ns
# clock. Here its setup to the core_clk registers and gates gets nine core
# cycles, less than the shift mode allows, so that the functional clock does
# not size the enable's tree. The hold check stays on the launching edge.
# The test controller keeps nine quiet cycles on either side of a change, and
# the scan shift testbench asserts that protocol.
set_multicycle_path -setup 9 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 8 -from [get_ports scan_en] -to [get_clocks core_clk]
# The three tref_clk flops see scan_en across from its core_clk reference, at
# clocks with no common period. Only the shift mode, whose clocks share one
# period, gives that path a meaning, and it times it there.
set_false_path -from [get_ports scan_en] -to [get_clocks tref_clk]


# FANOUT
# A limit for the flow's repairs only, so that no high-fanout net is built
# ahead of routing. In run 6 a BUFx10 in u_punt drove 122 loads, and once the
# ECO stage had routed it again its loads saw 485 ps of slew at SS (limit
# 320 ps), the worst of the 85 slew misses of full sign-off run 4.
set_max_fanout 24 [current_design]
