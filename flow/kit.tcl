set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set vt_suffix {LVT L RVT R SLVT SL}

# liberty files of one corner (SS, TT or FF) for the given threshold flavours
proc kit_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc kit_lefs {vts} {
  global platform_dir vt_suffix
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  return $files
}

# cells that the flow never instantiates
# DFFHQx4, DFFLQx4, the set-reset flop and the latches have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
