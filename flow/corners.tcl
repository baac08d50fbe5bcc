# Slow and fast corners, for repair after the tree

# The session has read SS alone, so FF is read beside it and each scene
# names its own libraries. The kit's SIMPLE_RVT_FF also comes in a 250407
# release, which is left out so that FF matches the platform's 211120 set.
# Scenes must exist before the database is read, since the wire models are
# sized by the scenes at hand and setRC.tcl crashes on a later scene.
proc load_corners {{scenes {ss ff}}} {
  set_mode func
  foreach lib [corner_libs FF] {
    if {![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
  set slow {}
  set fast {}
  foreach lib [get_libs *] {
    set name [get_name $lib]
    switch -glob $name {
      *_SS_* { lappend slow $name }
      *_FF_* { lappend fast $name }
      default {
        lappend slow $name
        lappend fast $name
      }
    }
  }
  foreach scene $scenes {
    define_scene $scene -mode func -liberty [expr {$scene eq "ss" ? $slow : $fast}]
  }
}

# Setup and hold of both corners, to a report and the log
proc report_corners {stage} {
  set file $::build_dir/reports/${stage}_corners.rpt
  set fh [open $file w]
  foreach scene {ss ff} {
    set line [format "%-3s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f ps" $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
    puts $fh $line
    puts $line
  }
  close $fh
}
