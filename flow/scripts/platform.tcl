# ASAP7 kit files, used in place

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Vt flavours: the first one gives flops, tie cells and clock buffers
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# fakeram views are typical only, so every corner reads the same file
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
proc macro_libs {} {
  global lib_dir macro_masters
  set libs {}
  foreach master $macro_masters { lappend libs $lib_dir/$master.lib }
  return $libs
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $lef_dir/$master.lef }

# HB delay cells and the x1p/xp sizes stay barred as in the kit. DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_R
