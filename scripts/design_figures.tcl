# Utilization, SLVT share and placed cells of bsu on the final database
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set max_slvt_pct 32.0
set max_cells 100000
set planned_cells 50000

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc area {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Core less the keep-out
set core [$block getCoreArea]
set free [area $core]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set free [expr {$free - double($dx) * $dy / $dbu / $dbu}]
  }
}

# Placed cells leave out taps and fill, as sign-off counts them
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set slvt_pct [expr {100.0 * $slvt / max(1, $cells)}]
puts "design figures: $database"
puts [format "  core less keep-out  %10.1f um2" $free]
puts [format "  cell area           %10.1f um2" $cell_area]
puts [format "  macro area          %10.1f um2" $macro_area]
puts [format "  utilization         %10.2f %%" $utilization]
puts [format "  placed cells        %10d (plan %d, ceiling %d)" $cells $planned_cells $max_cells]
puts [format "  SLVT cells          %10d (%.2f %%, at most %.0f %%)" $slvt $slvt_pct $max_slvt_pct]

if {$slvt_pct > $max_slvt_pct} {
  fail [format "SLVT share %.2f %% above %.0f %%" $slvt_pct $max_slvt_pct]
}
if {$cells > $max_cells} {
  fail "$cells placed cells, above the ceiling of $max_cells"
}
if {$cells > $planned_cells} {
  puts "note: $cells placed cells, [expr {$cells - $planned_cells}] above the planned $planned_cells"
}

if {$failures} {
  puts "design figures: FAIL ($failures)"
  exit 1
}
puts "design figures: PASS"
