set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_lef $lef_dir/fakeregfile_128x64.lef
set macro_lib $lib_dir/fakeregfile_128x64.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# corner letters in the kit's file names
set corner_tags {slow SS typical TT fast FF}

# library files of one threshold flavour at one corner, with the platform's release dates
proc cell_libs {vt corner} {
  global lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach {family date ext} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}$ext
  }
  return $files
}

proc vt_letter {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lef {vt} {
  global lef_dir
  return $lef_dir/asap7sc7p5t_28_[vt_letter $vt]_1x_220121a.lef
}

proc cell_suffix {vt} {
  return _ASAP7_75t_[vt_letter $vt]
}
