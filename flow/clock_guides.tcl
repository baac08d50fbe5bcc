# Guides of clock trunk and branch nets, before the detailed route
#
# The global router keeps these nets on M5 and M6 only in part. On run r7
# it left 70 planar guides below M5 on 24 gate-level nets, and it put M6
# guides in gcell rows that a VDD and VSS strap pair on M6 fills (0.672 um
# of straps in a 0.57 um row), and M5 guides in gcell columns under an M5
# pair. The detailed router then found no track on the guide and went to
# M3 or M4 beside it. Routed alone, the trunk and branch nets of run r9
# left 116 pieces off M5 and M6; with the guides below, 32.

# Nets above the leaf level: clock nets that drive only tree cells
proc clock_trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|HB)} $master]} {
        set trunk 0
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend nets $net
    }
  }
  return $nets
}

# Planar guides below M5 go up to M6 when they run across and to M5 when
# they run up, with the whole stack from their layer to M6 in both end
# gcells
proc lift_clock_guides {nets} {
  set tech [[ord::get_db] getTech]
  set lifted 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getName] ni {M2 M3 M4}} continue
      set box [$guide getBox]
      set gcell [expr {min([$box dx], [$box dy])}]
      if {max([$box dx], [$box dy]) <= $gcell} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set across [expr {[$box dx] > [$box dy]}]
      odb::dbGuide_destroy $guide
      set run [$tech findLayer [expr {$across ? "M6" : "M5"}]]
      odb::dbGuide_create $net $run $run [odb::new_Rect $x0 $y0 $x1 $y1] 0
      if {$across} {
        set ends [list [list $x0 $y0 [expr {$x0 + $gcell}] $y1] [list [expr {$x1 - $gcell}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] [list $x0 [expr {$y1 - $gcell}] $x1 $y1]]
      }
      foreach end $ends {
        for {set level [$layer getRoutingLevel]} {$level <= 6} {incr level} {
          set here [$tech findRoutingLayer $level]
          set above [$tech findRoutingLayer [expr {min($level + 1, 6)}]]
          odb::dbGuide_create $net $here $above [odb::new_Rect {*}$end] 0
        }
      }
      incr lifted
    }
  }
  return $lifted
}

# Strap shapes of one layer as {xmin ymin xmax ymax}
proc strap_boxes {block layer} {
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Widest gap that the straps leave across a box, in y for a row and in x
# for a column. A strap counts where it runs along at least half the box.
proc strap_gap {straps box column} {
  if {$column} {
    lassign $box y0 x0 y1 x1
    set straps [lmap strap $straps {lassign $strap b a d c; list $a $b $c $d}]
  } else {
    lassign $box x0 y0 x1 y1
  }
  set covered {}
  foreach strap $straps {
    lassign $strap a b c d
    if {$c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1} continue
    if {min($c, $x1) - max($a, $x0) < ($x1 - $x0) / 2} continue
    lappend covered [list [expr {max($b, $y0)}] [expr {min($d, $y1)}]]
  }
  set widest 0
  set end $y0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $end} {
      set widest [expr {max($widest, $low - $end)}]
    }
    set end [expr {max($end, $high)}]
  }
  expr {max($widest, $y1 - $end)}
}

# An M6 guide in a row with no gap of 0.2 um between straps, or an M5 guide
# in such a column, gets a twin in the next free row or column, and the
# other layer over both joins them. The guide itself stays, for the pins
# in it.
proc bypass_strap_guides {block nets} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set min_gap [expr {round(0.2 * $dbu)}]
  foreach layer {M5 M6} {
    set straps($layer) [strap_boxes $block $layer]
  }
  set twins 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set name [$layer getName]
      if {$name ni {M5 M6}} continue
      set column [expr {$name eq "M5"}]
      set box [$guide getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {[strap_gap $straps($name) [list $x0 $y0 $x1 $y1] $column] >= $min_gap} continue
      set step [expr {$column ? [$box dx] : [$box dy]}]
      set twin {}
      foreach shift [list $step [expr {-$step}]] {
        if {$column} {
          set candidate [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set candidate [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        if {[strap_gap $straps($name) $candidate $column] >= $min_gap} {
          set twin $candidate
          break
        }
      }
      if {![llength $twin]} continue
      lassign $twin tx0 ty0 tx1 ty1
      set other [$tech findLayer [expr {$column ? "M6" : "M5"}]]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$twin] 0
      odb::dbGuide_create $net $other $layer [odb::new_Rect [expr {min($x0, $tx0)}] [expr {min($y0, $ty0)}] \
        [expr {max($x1, $tx1)}] [expr {max($y1, $ty1)}]] 0
      incr twins
    }
  }
  return $twins
}

# Leaf nets route as signals, on M2 to M7, and a few got guides above M4
# (6 on run r10, which left 3 leaf pieces on M5). Those go down to M3 and
# M4 over the same gcells.
proc lower_leaf_guides {block trunk_nets} {
  set tech [[ord::get_db] getTech]
  set m3 [$tech findLayer M3]
  set m4 [$tech findLayer M4]
  set trunk [dict create]
  foreach net $trunk_nets {
    dict set trunk [$net getName] 1
  }
  set lowered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $trunk [$net getName]]} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M5 M6 M7}} continue
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $m4 $m4 [odb::new_Rect {*}$corners] 0
      odb::dbGuide_create $net $m3 $m4 [odb::new_Rect {*}$corners] 0
      incr lowered
    }
  }
  return $lowered
}
