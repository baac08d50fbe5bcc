# Manufacturability rules of bsu, read from the routed database
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Wire and via shapes of a routed net: layer, box and whether it is a via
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
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
      }
    }
  }
  return $shapes
}

# Reserved M7 tracks
# One in four, counted from the die's west edge as the floorplan lays them
# out. A shape is on a track where it covers any part of the width that a
# wire on that track would take.
set m7_offset [expr {round(0.016 * $dbu)}]
set m7_step [expr {round(4 * 0.064 * $dbu)}]
set m7_half_width [expr {[[$tech findLayer M7] getWidth] / 2}]
proc on_reserved_track {xmin xmax} {
  set k [expr {int(floor(double($xmin - $::m7_half_width - $::m7_offset) / $::m7_step)) + 1}]
  set track [expr {$::m7_offset + $k * $::m7_step}]
  expr {$track - $::m7_half_width < $xmax}
}

set m7_shapes 0
set reserved_hits 0
set reserved_nets {}
foreach net [$block getNets] {
  set shapes [net_shapes $net]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getName] eq "M7"} {
            lappend shapes [list M7 [expr {$x + [$cut xMin]}] 0 [expr {$x + [$cut xMax]}] 0 1]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        lappend shapes [list M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer xmin ymin xmax ymax
    if {$layer ne "M7"} continue
    incr m7_shapes
    if {[on_reserved_track $xmin $xmax]} {
      incr reserved_hits
      if {[llength $reserved_nets] < 5} {
        lappend reserved_nets [format "%s at x %.3f um" [$net getName] [um $xmin]]
      }
    }
  }
}
puts "reserved M7 tracks: $m7_shapes M7 shapes, $reserved_hits on reserved tracks"
if {$reserved_hits} {
  fail "$reserved_hits shapes on reserved M7 tracks, first: [join $reserved_nets {; }]"
}

# Clock layers
# The tree is walked from both clock ports through buffers, inverters and
# clock gates. A net that drives another tree cell is a trunk or branch net
# and must run on M5 and M6, one that drives only flops and macros is a leaf
# and must stay on M2 to M4 (M1 inside pin access). A tree cell whose output
# drives nothing, such as a dummy load of the builder's clk_cfg tree, is a
# load and not a stage, so the net beside it stays a leaf. Vias are free,
# and so are wire pieces up to the stub length, which the router needs to
# reach the pins.
set stub_length [expr {round(1.0 * $dbu)}]
proc tree_cell {master} {
  expr {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]}
}

set trunk_nets {}
set leaf_nets {}
set queue {}
foreach port {clk_core clk_cfg} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![tree_cell [$inst getMaster]]} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        set drives_tree 1
      }
    }
  }
  if {$drives_tree} {
    lappend trunk_nets $net
  } else {
    lappend leaf_nets $net
  }
}

proc off_layer_pieces {nets allowed} {
  set pieces 0
  set length 0
  set examples {}
  foreach net $nets {
    foreach shape [net_shapes $net] {
      lassign $shape layer xmin ymin xmax ymax via
      if {$via || $layer in $allowed} continue
      set long_side [expr {max($xmax - $xmin, $ymax - $ymin)}]
      if {$long_side <= $::stub_length} continue
      incr pieces
      incr length $long_side
      if {[llength $examples] < 5} {
        lappend examples [format "%s on %s, %.2f um" [$net getName] $layer [um $long_side]]
      }
    }
  }
  return [list $pieces $length $examples]
}

lassign [off_layer_pieces $trunk_nets {M5 M6}] pieces length examples
puts [format "clock trunk and branch nets: %d, %d wire pieces off M5/M6 (%.1f um)" \
  [llength $trunk_nets] $pieces [um $length]]
if {$pieces} {
  fail "trunk and branch wiring off M5 and M6, first: [join $examples {; }]"
}
lassign [off_layer_pieces $leaf_nets {M1 M2 M3 M4}] pieces length examples
puts [format "clock leaf nets: %d, %d wire pieces above M4 (%.1f um)" \
  [llength $leaf_nets] $pieces [um $length]]
if {$pieces} {
  fail "leaf wiring above M4, first: [join $examples {; }]"
}

# Padding
# The placer keeps no padding in the database, so it is read from the
# layout: every listed cell must have one free site (or filler) on each
# side before the next cell in its row.
set padded_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    set flop [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
    if {$flop || $signals >= 6} {
      dict set padded_masters [$master getName] 1
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] \
    [dict exists $padded_masters [$master getName]]]
}
set listed 0
set unpadded 0
set unpadded_names {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] xmin xmax name padded
    if {!$padded} continue
    incr listed
    set short 0
    if {$i > 0 && [lindex $cells [expr {$i - 1}] 1] > $xmin - $site_width} {
      set short 1
    }
    if {$i < $count - 1 && [lindex $cells [expr {$i + 1}] 0] < $xmax + $site_width} {
      set short 1
    }
    if {$short} {
      incr unpadded
      if {[llength $unpadded_names] < 5} {
        lappend unpadded_names $name
      }
    }
  }
}
puts "padding: [dict size $padded_masters] listed masters, $listed listed instances, $unpadded without a free site on each side"
if {$unpadded} {
  fail "$unpadded listed instances without padding, first: [join $unpadded_names {, }]"
}

if {$failures} {
  puts "rules report: FAIL ($failures)"
  exit 1
}
puts "rules report: PASS"
