# Demapper flow settings

# Design
set design mld
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64}

# Liberty by corner
# The SRAM views are in ns and pF, so they are listed after the cells to keep ps and fF as the session's units.
set vt_list {LVT RVT SLVT}
foreach corner {SS TT FF} {
  set files {}
  foreach vt $vt_list {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro $macros {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  set liberty($corner) $files
}

# Synthesis
set synth_corner SS
set synth_delay_ps 500
set synth_flop_lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_max_slvt_share 0.35

# DFFHQx4 has no scan twin and the other flops have an asynchronous or low-active clock input, so flops can only map to DFFHQN.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*}

# Scan
# The core clock has 15 chains and the configuration clock one, and the SDC gives each chain's ports that clock.
set scan_clocks [concat [lrepeat 15 clk] cfg_clk]
set scan_skip {u_rst_sync.* u_cfg_rst_sync.*}
