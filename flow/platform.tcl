set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set corner_tags {slow SS typical TT fast FF}
set vt_tags {LVT L SLVT SL RVT R}

proc cell_lef {vt} {
  global platform_dir vt_tags
  return $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

proc liberty_files {corner vt} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
  }
  return $files
}

# CELLS
# The fractional-drive cells stay out as in the platform's own flow. DFFHQx4 has
# no scan twin, and the asynchronous-reset and negative-edge flops have no place here.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
