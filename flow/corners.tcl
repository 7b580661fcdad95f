# SLOW AND FAST CORNERS
# The slow corner is defined first, so the tree builder and every command that
# names no scene take it. The SRAMs have a typical view only, which serves both.
proc read_corner_liberty {} {
  global lib_dir srams
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    foreach sram $srams {
      read_liberty -corner $corner $lib_dir/$sram.lib
    }
  }
}

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, but the tree is routed on M4 to
# M7 and mostly on M5, which has 19.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# HOLD DELAY CELLS
# The platform bars every *xp* cell, the HB delay cells among them. They are
# freed for hold repair only, which is mostly at the SRAM inputs.
proc allow_delay_cells {allow} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  if {$allow} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}
