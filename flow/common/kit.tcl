set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# the first flavour sets the library units and takes the flops
set vt_flavours {LVT RVT SLVT}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_names {fakeram_256x64 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64}

# DFFHQx4 and DFFLQx4 have no scan twin, and the flops stay LVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

proc kit_libraries {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
