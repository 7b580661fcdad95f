# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set srams {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256}

set_thread_count 8
suppress_message STA 1212

proc read_kit_lefs {} {
  global lef_dir srams
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach sram $srams {
    read_lef $lef_dir/$sram.lef
  }
}

# SLOW CORNER LIBERTY
# The RVT buffers are read only because the constraints name BUFx4_ASAP7_75t_R
# as the port driver. They are kept out of the netlist.
proc read_slow_liberty {} {
  global lib_dir srams
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
  }
}

# Needs a linked design.
proc set_kit_dont_use {} {
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
}

# PARASITICS ESTIMATE
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
