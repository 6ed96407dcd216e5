# ASAP7 kit files, read in place from the platform folder

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty of one corner (SS, FF or TT) for every Vt in use
proc corner_libs {lib_dir corner} {
  set files {}
  foreach vt $::vt_names {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    }
  }
  return $files
}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set site asap7sc7p5t

# the platform's bars, and every flop but DFFHQNx1 and the SDFH scan flops, which stay LVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASR* DHL* DLL*
  SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}
