# Stage reports: area, cells by flavour and unit, setup at SS in func
proc report_stage {stage} {
  set dir $::build_dir/reports
  file mkdir $dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Utilization over the core without the keep-out
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set core_area [expr {$core_area - double($dx) * $dy / $dbu / $dbu}]
    }
  }
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set flavours [dict create L 0 R 0 SL 0]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {[string first . [$inst getName]] < 0} {
      set unit (top)
    }
    dict incr units $unit
  }

  set fh [open $dir/${stage}_area.rpt w]
  puts $fh [format "die          %.3f x %.3f um" \
    [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
  puts $fh [format "core         %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $fh [format "core less keep-out  %.1f um2" $core_area]
  puts $fh [format "cell area    %.1f um2 (taps %.1f um2 besides)" $cell_area $tap_area]
  puts $fh [format "macro area   %.1f um2" $macro_area]
  puts $fh [format "utilization  %.2f %% (cells and macros over the core less the keep-out)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $fh "cells        $cells (taps, macros excluded)"
  dict for {flavour count} $flavours {
    puts $fh [format "  %-3s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  puts $fh "cells by unit"
  foreach unit [lsort -dictionary [dict keys $units]] {
    puts $fh [format "  %-28s %7d" $unit [dict get $units $unit]]
  }
  close $fh
  puts [read [set in [open $dir/${stage}_area.rpt]]]
  close $in

  # Setup at SS, functional mode, ideal clocks
  report_tns > $dir/${stage}_timing.rpt
  report_wns >> $dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 40 -format end >> $dir/${stage}_timing.rpt
  report_tns
  report_wns
}
