# Block, kit and library settings shared by the yosys and OpenROAD steps

set design_top bsu
set flow_root [file normalize [file dirname [info script]]/..]
set build_dir $flow_root/build/bsu
set scratch_dir $flow_root/build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty of one corner (SS, TT or FF) for the given threshold flavours
proc corner_libs {corner {vts {LVT RVT SLVT}}} {
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The stock list, plus DFFHQx4 because it has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set threads 8
set core_utilization 0.52
