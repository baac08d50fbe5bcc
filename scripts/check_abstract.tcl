# Abstract of bsu in a small test top, from the LEF and the pin order alone
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set part $::env(PART)
set abstract $::env(ABSTRACT)
set pin_file $::env(PINS)
set report_dir $build_dir/reports
file mkdir $report_dir

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}
proc finish {} {
  if {$::failures} {
    puts "abstract check: FAIL ($::failures, $::part)"
    exit 1
  }
  puts "abstract check: PASS ($::part)"
  exit 0
}

foreach file [list $abstract $pin_file] {
  if {![file readable $file]} {
    fail "missing $file"
    finish
  }
}
puts "abstract check: $abstract, pin order $pin_file, part $part"

set_thread_count $threads
read_lef $tech_lef
read_lef [lindex $cell_lefs 1]
read_lef $abstract

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  fail "the abstract has no macro $design_top"
  finish
}
set dbu [$tech getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc overlaps {a b} {
  expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] &&
        [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3]}
}
set width [$master getWidth]
set height [$master getHeight]

# Figures of the integration notes: the chip's reserved M7 tracks, the
# placement grid of each orientation and the keep-out
set track_offset 0.016
set track_pitch 0.256
set grid {
  R0   {0.0 0.768 0.0 0.048}
  MX   {0.0 0.768 0.024 0.048}
  MY   {0.048 0.256 0.0 0.048}
  R180 {0.048 0.256 0.024 0.048}
}
set keepout_size [dbu 30.0]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip test_top]

# A test net with a pin on the die's edge
proc edge_pin {net name layer box} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
  return $bterm
}

# Markers that the router leaves, from its report
proc router_markers {file} {
  if {![file readable $file]} {
    fail "the router wrote no report"
    return -1
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

proc route {layers report} {
  set_routing_layers -signal $layers
  file delete $report
  # The detailed router stalls in its set-up on guides through blocked
  # space, so congestion left by the global router is a failure here.
  if {[catch {global_route -congestion_iterations 10} message]} {
    fail "global route left congestion or stopped: $message"
    return 0
  }
  if {[catch {detailed_route -output_drc $report -droute_end_iter 8 -verbose 0} message]} {
    fail "detailed route stopped: $message"
    return 0
  }
  return 1
}

# Wire and via shapes of a routed test net
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        lappend shapes [list via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc place_copy {name orient x y} {
  set inst [odb::dbInst_create $::block $::master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Origin of a copy on its orientation's grid, at or beyond a position
proc grid_x {orient from} {
  lassign [dict get $::grid $orient] offset step
  set n [expr {int(ceil(($from - $offset) / $step - 1e-9))}]
  dbu [expr {$offset + $n * $step}]
}
proc grid_y {orient from} {
  lassign [dict get $::grid $orient] - - offset step
  set n [expr {int(ceil(($from - $offset) / $step - 1e-9))}]
  dbu [expr {$offset + $n * $step}]
}

if {$part eq "tracks"} {
  # Reserved tracks
  # A copy in each orientation on its grid. A chip wire on a reserved track
  # must keep the layer's spacing to every M7 shape of the copy, over its
  # whole height. The detailed router stalls in its set-up once a test net
  # crosses the copy on M7 (seen with six nets), so the crossing is judged
  # from the shapes.
  set copies {}
  set x 0.768
  foreach orient {R0 MX MY R180} {
    lappend copies [place_copy u_$orient $orient [grid_x $orient $x] 0]
    set x [expr {double([[[lindex $copies end] getBBox] xMax]) / $dbu}]
  }

  set m7 [$tech findLayer M7]
  set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set shapes {}
  foreach shape [$master getObstructions] {
    if {[[$shape getTechLayer] getName] eq "M7"} {
      lappend shapes [list [$shape xMin] [$shape xMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }

  # Chip tracks over a copy, from the reserved ones or a number of M7
  # pitches east of them, and those that its M7 shapes close
  proc reserved_tracks {inst {shift 0}} {
    set box [$inst getBBox]
    set origin [$box xMin]
    set placed {}
    foreach shape $::shapes {
      lassign $shape xmin xmax
      if {[$inst getOrient] in {MY R180}} {
        lappend placed [list [expr {$origin + $::width - $xmax}] [expr {$origin + $::width - $xmin}]]
      } else {
        lappend placed [list [expr {$origin + $xmin}] [expr {$origin + $xmax}]]
      }
    }
    set starts {}
    set reach {}
    set furthest -1
    foreach shape [lsort -integer -index 0 $placed] {
      lappend starts [lindex $shape 0]
      set furthest [expr {max($furthest, [lindex $shape 1])}]
      lappend reach $furthest
    }
    set offset [expr {$::track_offset + $shift * 0.064}]
    set k [expr {int(ceil(([um [$box xMin]] - $offset) / $::track_pitch))}]
    set count 0
    set closed {}
    for {set x [dbu [expr {$offset + $k * $::track_pitch}]]} {$x < [$box xMax]} \
        {set x [dbu [expr {$offset + [incr k] * $::track_pitch}]]} {
      incr count
      set last [lsearch -sorted -integer -bisect $starts [expr {$x + $::clearance - 1}]]
      if {$last >= 0 && [lindex $reach $last] > $x - $::clearance} {
        lappend closed [um $x]
      }
    }
    list $count $closed
  }

  foreach inst $copies {
    lassign [reserved_tracks $inst] count closed
    set name "[$inst getOrient] copy at x [um [[$inst getBBox] xMin]] um"
    if {$count == 0} {
      fail "$name: no reserved track crosses it"
    } elseif {[llength $closed]} {
      fail "$name: [llength $closed] of $count reserved M7 tracks closed, first at x [join [lrange $closed 0 4] {, }] um"
    } else {
      pass "$name: all $count reserved M7 tracks open across the copy"
    }

    # The block routes on the other three tracks in four, so an abstract
    # that leaves them open hides its wires
    set open 0
    foreach shift {1 2 3} {
      lassign [reserved_tracks $inst $shift] count closed
      incr open [expr {$count - [llength $closed]}]
    }
    if {$open} {
      fail "$name: $open of the block's own M7 tracks open in the abstract"
    }
  }

  # An MY copy on the R0 grid must miss the chip's tracks, or the grids
  # of the integration notes are not needed
  set off_grid [place_copy u_my_off MY [grid_x R0 $x] 0]
  lassign [reserved_tracks $off_grid] count closed
  if {[llength $closed] == $count} {
    pass "MY copy on the R0 grid at x [um [[$off_grid getBBox] xMin]] um: all $count chip tracks closed, so MY needs its own grid"
  } else {
    fail "MY copy on the R0 grid: only [llength $closed] of $count chip tracks closed"
  }
  finish
}

if {![dict exists $grid $part]} {
  fail "unknown part $part"
  finish
}

# Pins and keep-out
# One copy in the part's orientation on its grid, 20 um from the die's
# edges. Every signal pin gets a net to the die's edge, on the chip's
# nearest track of the pin's layer, and two cells stand in the keep-out.
set margin 20.0
set inst [place_copy u_$part $part [grid_x $part $margin] [grid_y $part $margin]]
set box [$inst getBBox]
set die [list 0 0 [expr {[$box xMax] + [dbu $margin]}] [expr {[$box yMax] + [dbu $margin]}]]
$block setDieArea [odb::new_Rect {*}$die]
source $platform_dir/openRoad/make_tracks.tcl

# A copy mirrored in x brings its south pins off the chip's M5 tracks, so
# the chip adds an M5 track pattern through them
set mirrored [expr {$part in {MY R180}}]
if {$mirrored} {
  set pin_offset [expr {fmod([um [$box xMax]] - 0.012, 0.048)}]
  make_tracks M5 -x_offset $pin_offset -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  puts [format "extra M5 tracks at x offset %.3f um" $pin_offset]
}

# Pin order against the abstract
set in [open $pin_file]
set rows {}
foreach line [split [read $in] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 5} {
    fail "pin order: unread line '$line'"
    continue
  }
  lappend rows $fields
}
close $in
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    dict set signal_pins [$mterm getName] $mterm
  }
}
set listed {}
set misplaced {}
set last_edge ""
set disorder 0
foreach row $rows {
  lassign $row name edge layer position
  dict set listed $name 1
  if {![dict exists $signal_pins $name]} {
    lappend misplaced "$name not in the abstract"
    continue
  }
  if {$edge eq $last_edge && $position <= $last_position} {
    incr disorder
  }
  set last_edge $edge
  set last_position $position
  set shapes {}
  foreach mpin [[dict get $signal_pins $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set found 0
  foreach shape $shapes {
    lassign $shape shape_layer xmin ymin xmax ymax
    set along [expr {$edge in {west east} ? ($ymin + $ymax) / 2.0 : ($xmin + $xmax) / 2.0}]
    set on_edge [dict get [dict create west [expr {$xmin == 0}] east [expr {$xmax == $width}] \
      south [expr {$ymin == 0}] north [expr {$ymax == $height}]] $edge]
    if {$shape_layer eq $layer && $on_edge && abs($along - $position * $dbu) < 0.5} {
      set found 1
    }
  }
  if {!$found} {
    lappend misplaced "$name not on $edge $layer at $position um"
  }
}
foreach name [dict keys $signal_pins] {
  if {![dict exists $listed $name]} {
    lappend misplaced "$name missing from the pin order"
  }
}
if {[llength $rows] == 0} {
  fail "pin order: no pins read"
} elseif {[llength $misplaced]} {
  fail "pin order: [llength $misplaced] pins differ, first: [join [lrange $misplaced 0 4] {; }]"
} else {
  pass "pin order: [llength $rows] pins on their edge, layer and position"
}
if {$disorder} {
  fail "pin order: $disorder pins out of order along their edge"
}

# Nothing of the abstract in the keep-out, on any layer
set keepout [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]
set intruders {}
foreach shape [$master getObstructions] {
  if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} {
    dict set intruders [[$shape getTechLayer] getName] 1
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} {
        dict set intruders [[$shape getTechLayer] getName] 1
      }
    }
  }
}
if {[dict size $intruders]} {
  fail "keep-out: abstract shapes on [join [dict keys $intruders] {, }]"
} else {
  pass "keep-out: no abstract shape on any layer"
}

# Test nets to every signal pin
set tracks {M4 {0.012 0.048} M5 {0.012 0.048}}
set pin_length [dbu 0.24]
set nets {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
  set name [[$iterm getMTerm] getName]
  set pin [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  lassign [dict get $tracks $layer] offset step
  set half [expr {([$pin dx] < [$pin dy] ? [$pin dx] : [$pin dy]) / 2}]
  set net [odb::dbNet_create $block test_$name]
  $iterm connect $net
  if {[$pin xMin] == [$box xMin] || [$pin xMax] == [$box xMax]} {
    set y [dbu [expr {round(([um [$pin yCenter]] - $offset) / $step) * $step + $offset}]]
    if {[$pin xMin] == [$box xMin]} {
      set shape [list 0 [expr {$y - $half}] $pin_length [expr {$y + $half}]]
    } else {
      set shape [list [expr {[lindex $die 2] - $pin_length}] [expr {$y - $half}] [lindex $die 2] [expr {$y + $half}]]
    }
  } else {
    if {$mirrored} {
      set offset $pin_offset
    }
    set x [dbu [expr {round(([um [$pin xCenter]] - $offset) / $step) * $step + $offset}]]
    if {[$pin yMin] == [$box yMin]} {
      set shape [list [expr {$x - $half}] 0 [expr {$x + $half}] $pin_length]
    } else {
      set shape [list [expr {$x - $half}] [expr {[lindex $die 3] - $pin_length}] [expr {$x + $half}] [lindex $die 3]]
    }
  }
  edge_pin $net test_$name $layer $shape
  lappend nets $net
}

# Two cells in the keep-out, at its inner corner and its middle, each
# wired to pins on the die's edge beyond the keep-out
set east [expr {$part in {R0 MX}}]
set north [expr {$part in {R0 MY}}]
set keepout_x [expr {$east ? [$box xMax] - $keepout_size : [$box xMin]}]
set keepout_y [expr {$north ? [$box yMax] - $keepout_size : [$box yMin]}]
set cell_master [$db findMaster BUFx2_ASAP7_75t_R]
set site_x [dbu 0.054]
set site_y [dbu 0.27]
set inner [list [expr {$east ? [dbu 1.0] : $keepout_size - [dbu 2.0]}] \
  [expr {$north ? [dbu 1.0] : $keepout_size - [dbu 2.0]}]]
set places [list $inner [list [expr {$keepout_size / 2}] [expr {$keepout_size / 2}]]]
set index 0
foreach place $places {
  lassign $place dx dy
  set x [expr {($keepout_x + $dx) / $site_x * $site_x}]
  set y [expr {($keepout_y + $dy) / $site_y * $site_y}]
  set cell [odb::dbInst_create $block $cell_master keepout_cell_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  foreach pin {A Y} {
    set net [odb::dbNet_create $block keepout_${index}_$pin]
    [$cell findITerm $pin] connect $net
    set pin_x [dbu [expr {round(([um $x] + ($pin eq "A" ? -1.0 : 1.0) - 0.012) / 0.048) * 0.048 + 0.012}]]
    set pin_y [expr {$north ? [lindex $die 3] - $pin_length : 0}]
    edge_pin $net keepout_${index}_$pin M5 [list [expr {$pin_x - [dbu 0.012]}] $pin_y \
      [expr {$pin_x + [dbu 0.012]}] [expr {$pin_y + $pin_length}]]
    lappend nets $net
  }
  incr index
}
puts "pins and keep-out: [llength $nets] test nets, copy $part at [um [$box xMin]] [um [$box yMin]] um"

set report $report_dir/abstract_${part}_drc.rpt
if {[route M1-M7 $report]} {
  set markers [router_markers $report]
  if {$markers == 0} {
    pass "router markers: none"
  } elseif {$markers > 0} {
    fail "router markers: $markers, in $report"
  }
  set unrouted {}
  foreach net $nets {
    if {[llength [net_shapes $net]] == 0} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] test nets unrouted, first: [join [lrange $unrouted 0 4] {, }]"
  } else {
    pass "every pin and both keep-out cells routed"
  }
}
finish
