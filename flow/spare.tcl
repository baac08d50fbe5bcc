# Spare cells for metal-only changes

# Cells of one cluster. The kit has no 2:1 mux, so the AO22 serves as one
# with a spare inverter on the select, and no scan flop with reset, so a
# spare AND2 gives a later flop its synchronous reset.
set spare_kinds {
  INVx2 1 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 1 NOR2x1 1 AND2x2 2 OR2x2 1
  XOR2x1 1 XNOR2x1 1 AO22x1 1 AOI22x1 1 OAI22x1 1 SDFHx1 4
}

# The macros leave the rows in channels, and the strips' channels are 166
# um long. On run r18's placement 48 clusters could not come within 20 um
# of every register and 25 um of every cell (21.5 and 25.8 um at best),
# nor could 60 hold both with margin (d1). 72 clusters of 18 cells keep
# about the same number of cells.
set spare_clusters 72
set spare_flavour L
set spare_tie TIELOx1_ASAP7_75t_L

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Every data input gets a tie cell of its own. Flops are clocked from
# clk_core and shift with scan_en like any other register, and join the
# chains when they are stitched. Tie instances and nets differ in name,
# since a Verilog netlist can't give both one.
proc add_spare_cells {clusters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock [[$block findBTerm clk_core] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tie_master [$db findMaster $::spare_tie]
  set cells 0
  set ties 0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    foreach {kind count} $::spare_kinds {
      set master [$db findMaster ${kind}_ASAP7_75t_$::spare_flavour]
      for {set k 1} {$k <= $count} {incr k} {
        set name [format "spare_c%02d_%s_%d" $cluster [string tolower $kind] $k]
        set inst [odb::dbInst_create $block $master $name]
        incr cells
        foreach pin [spare_inputs $master] {
          set iterm [$inst findITerm $pin]
          switch $pin {
            CLK { $iterm connect $clock }
            SE { $iterm connect $scan_enable }
            SI {
              [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_QN]
            }
            default {
              set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
              set net [odb::dbNet_create $block ${name}_$pin]
              [$tie findITerm L] connect $net
              $iterm connect $net
              incr ties
            }
          }
        }
      }
    }
  }
  global_connect
  puts "spare cells: $clusters clusters, $cells cells, $ties tie cells"
}

# Spare logic cells, their tie cells and tie nets out of repair, resizing
# and tie fanout repair. The flops stay free, since they share scan_en
# and the clock with every register and a held load stops the buffering of
# those nets (RSZ-3006 on run d1).
proc hold_spare_cells {} {
  set block [ord::get_db_block]
  set held 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    if {[string match spare_*_tie_* [$inst getName]]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
    incr held
  }
  puts "spare cells: $held logic and tie cells held"
}

# Every spare cell keeps its place, each tie cell drives its input alone,
# and every logic spare its master. Repair may resize a spare flop like
# any register; those are counted.
proc check_spare_cells {block} {
  set wrong {}
  set resized {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[spare_cluster_of $name] < 0} continue
    incr count
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend wrong "$name is [$inst getPlacementStatus]"
    }
    if {[regexp {^(.*)_tie_(.*)$} $name -> owner pin]} {
      set net [[$inst findITerm L] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [[$block findInst $owner] findITerm $pin] ni [$net getITerms]} {
        lappend wrong "$name does not drive $owner/$pin alone"
      }
    } elseif {![regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
      lappend wrong "$name has no kind"
    } elseif {![string equal -nocase $master ${kind}_ASAP7_75t_$::spare_flavour]} {
      if {[string match SDFH* $master]} {
        lappend resized "$name $master"
      } else {
        lappend wrong "$name is $master"
      }
    }
  }
  set expected 0
  foreach {kind number} $::spare_kinds {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::spare_flavour]
    set ties [llength [lsearch -all -inline -not -regexp [spare_inputs $master] {^(CLK|SE|SI)$}]]
    incr expected [expr {$number * (1 + $ties)}]
  }
  set expected [expr {$expected * $::spare_clusters}]
  if {$count != $expected} {
    lappend wrong "$count spare and tie cells, $expected expected"
  }
  if {[llength $wrong]} {
    error "spare cells: [llength $wrong] changed, first [lrange $wrong 0 4]"
  }
  puts "spare cells: $count cells and tie cells as placed, [llength $resized] flops resized by repair [lrange $resized 0 4]"
}

proc spare_cluster_of {name} {
  if {[regexp {^spare_c([0-9]+)_} $name -> cluster]} {
    return [scan $cluster %d]
  }
  return -1
}

# Whether a point lies on a row. Global placement leaves some cells over
# the macros, and a centre there would find no free place.
proc row_grid {block} {
  set row [lindex [$block getRows] 0]
  list [row_segments $block] [[$row getBBox] yMin] [[$row getSite] getHeight]
}

proc on_row {grid x y} {
  lassign $grid segments origin height
  set row_y [expr {$origin + (($y - $origin) / $height) * $height}]
  if {![dict exists $segments $row_y]} {
    return 0
  }
  foreach segment [dict get $segments $row_y] {
    lassign $segment low high
    if {$x >= $low && $x < $high} {
      return 1
    }
  }
  return 0
}

# Registers by place and unit, in um, and whether each lies on a row
proc register_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [row_grid $block]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    regexp {^([^.]+)} [$inst getName] -> unit
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $unit [on_row $grid [$box xMin] [$box yMin]]]
  }
  return $points
}

# Squares of the given size that hold row area outside the placement
# blockages, one point each with whether its centre lies on a row. Repair
# and the clock tree add buffers after the clusters are placed, wherever
# their nets run, so every place that a cell can take needs a cluster in
# reach, not only those taken at global placement.
proc row_points {block size} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($size * $dbu)}]
  set grid [row_grid $block]
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set squares [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$step / 2}]} {
      set blocked 0
      foreach area $blockages {
        if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
          set blocked 1
        }
      }
      if {!$blocked} {
        dict set squares [expr {$x / $step}],[expr {$y / $step}] 1
      }
    }
  }
  lmap key [dict keys $squares] {
    lassign [split $key ,] i j
    set x [expr {($i + 0.5) * $size}]
    set y [expr {($j + 0.5) * $size}]
    list $x $y [on_row $grid [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}

# The block's pins and the macros' clock pins, in um. The port buffers
# and the tree's macro buffers stand there later, at the edges and in
# channels that hold no other cell at global placement.
proc pin_points {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match -nocase *clk* [[$iterm getMTerm] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  return $points
}

# Nearest centre by distance over reach, and that ratio
proc nearest {x y reach centers} {
  set best 1e30
  set index -1
  set k 0
  foreach center $centers {
    lassign $center cx cy
    set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
    if {$d < $best} {
      set best $d
      set index $k
    }
    incr k
  }
  list $index [expr {sqrt($best) / $reach}]
}

# Centre of the smallest circle around a group of points {x y reach},
# distances over reach, approximated by steps towards the farthest point
# (Badoiu and Clarkson)
proc enclosing_center {group steps} {
  lassign [lindex $group 0] cx cy
  for {set step 1} {$step <= $steps} {incr step} {
    set far_d -1
    foreach point $group {
      lassign $point x y reach
      set d [expr {(($x - $cx) ** 2 + ($y - $cy) ** 2) / ($reach * $reach)}]
      if {$d > $far_d} {
        set far_d $d
        set fx $x
        set fy $y
      }
    }
    set cx [expr {$cx + ($fx - $cx) / ($step + 1)}]
    set cy [expr {$cy + ($fy - $cy) / ($step + 1)}]
  }
  list $cx $cy
}

# Cluster centres over points {x y reach on_row} from one seed:
# farthest-point seeds, then each centre moved to the middle of the points
# nearest to it. The result is the set whose farthest point is nearest
# relative to its reach, that ratio, and each centre's points.
proc seeded_centers {points count rounds first} {
  set centers [list [lrange [lindex $points $first] 0 1]]
  set distance [lrepeat [llength $points] 1e30]
  while {[llength $centers] < $count} {
    lassign [lindex $centers end] cx cy
    set far -1
    set far_d -1
    set i 0
    foreach point $points {
      lassign $point x y reach
      set d [expr {min([lindex $distance $i], hypot($x - $cx, $y - $cy) / $reach)}]
      lset distance $i $d
      if {$d > $far_d} {
        set far_d $d
        set far $i
      }
      incr i
    }
    lappend centers [lrange [lindex $points $far] 0 1]
  }

  set best [list 1e30 {} {}]
  for {set round 0} {$round <= $rounds} {incr round} {
    set members [lrepeat $count {}]
    set worst 0.0
    foreach point $points {
      lassign $point x y reach
      lassign [nearest $x $y $reach $centers] index d
      set worst [expr {max($worst, $d)}]
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    if {$worst < [lindex $best 0]} {
      set best [list $worst $centers $members]
    }
    set centers [lmap group $members center $centers {
      expr {[llength $group] ? [enclosing_center $group 40] : $center}
    }]
  }
  return $best
}

# The best of several seeds, spread over the point list, since the result
# depends on the seed (0.92 to 1.05 of the reach over six seeds on one
# placement). Each centre ends on its nearest point that lies on a row.
proc spare_centers {points count rounds seeds} {
  set best [list 1e30 {} {}]
  for {set seed 0} {$seed < $seeds} {incr seed} {
    set result [seeded_centers $points $count $rounds [expr {$seed * [llength $points] / $seeds}]]
    if {[lindex $result 0] < [lindex $best 0]} {
      set best $result
    }
  }
  lassign $best best_worst best_centers best_members
  set on_row [lsearch -all -inline -exact -index 3 $points 1]
  set snapped [lmap group $best_members center $best_centers {
    lassign $center cx cy
    set nearest_d 1e30
    set candidates [lsearch -all -inline -exact -index 3 $group 1]
    if {![llength $candidates]} {
      set candidates $on_row
    }
    foreach point $candidates {
      lassign $point x y reach row
      if {!$row} continue
      set d [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
      if {$d < $nearest_d} {
        set nearest_d $d
        set at [list $x $y]
      }
    }
    set at
  }]
  puts [format "spare centres: %d over %d points, best of %d seeds, farthest at %.2f of its reach" \
    $count [llength $points] $seeds $best_worst]
  return $snapped
}

# The cells of a cluster as groups, flops first so that they lie nearest
# the centre. A group holds, left to right, the tie cells of a spare
# cell's inputs, then the cell. A flop has room on its right to grow to
# SDFHx4 and keep its padding, since repair may upsize it in place (run
# r19 stopped on a spare flop that had lost its padding). A padded cell keeps a free site on
# each side within its group, and groups are one site apart.
proc spare_groups {block cells padded} {
  set widest [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_$::spare_flavour] getWidth]
  set groups {}
  foreach inst $cells {
    set name [$inst getName]
    set members {}
    foreach pin [spare_inputs [$inst getMaster]] {
      set tie [$block findInst ${name}_tie_$pin]
      if {$tie ne "NULL"} {
        lappend members [list $tie 0 0]
      }
    }
    set master [$inst getMaster]
    set pad [dict exists $padded [$master getName]]
    set flop [string match SDFH* [$master getName]]
    set room [expr {$flop ? $widest - [$master getWidth] : 0}]
    lappend members [list $inst $pad $room]
    lappend groups [list $flop $members]
  }
  lmap group [lsort -integer -decreasing -index 0 $groups] {
    lindex $group 1
  }
}

proc group_span {members site} {
  set width $site
  foreach member $members {
    lassign $member inst pad room
    set width [expr {$width + [[$inst getMaster] getWidth] + $room + 2 * $pad * $site}]
  }
  return $width
}

# Each group goes to the nearest free stretch of the legalised rows around
# the centre, clear of the padding of the cells beside it, and is held
# FIRM, so that later legalisation places the other cells around it.
proc place_spare_clusters {block centers padded radius} {
  set padded [dict create {*}[concat {*}[lmap master $padded {list $master 1}]]]
  set dbu [$block getDbUnitsPerMicron]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set grid_x [[$first_row getBBox] xMin]
  set grid_y [[$first_row getBBox] yMin]
  set reach_x [expr {int($radius * $dbu / $site)}]
  set reach_y [expr {int($radius * $dbu / $row_height)}]
  set offsets {}
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set dx [expr {$i * $site}]
      set dy [expr {$j * $row_height}]
      lappend offsets [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  set segments [row_segments $block]
  set taken [padded_intervals $block spare_*]

  set clusters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cluster [spare_cluster_of $name]
    if {$cluster >= 0 && ![regexp {_tie_} $name]} {
      dict lappend clusters $cluster $inst
    }
  }

  set cluster 0
  set missed 0
  foreach center $centers {
    lassign $center cx cy
    set x0 [expr {$grid_x + round(($cx * $dbu - $grid_x) / $site) * $site}]
    set y0 [expr {$grid_y + round(($cy * $dbu - $grid_y) / $row_height) * $row_height}]
    foreach members [spare_groups $block [dict get $clusters $cluster] $padded] {
      set span [group_span $members $site]
      set found ""
      foreach offset $offsets {
        lassign $offset distance dx dy
        set x [expr {$x0 + $dx}]
        set y [expr {$y0 + $dy}]
        set orient [free_place $segments $taken $x $y $span]
        if {$orient ne ""} {
          set found [list $x $y $orient]
          break
        }
      }
      if {$found eq ""} {
        incr missed
        puts "spare cluster $cluster at $cx $cy ($x0 $y0): no place for a group of span $span"
        continue
      }
      lassign $found x y orient
      dict lappend taken $y [list $x [expr {$x + $span}]]
      foreach member $members {
        lassign $member inst pad room
        set x [expr {$x + $pad * $site}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + $room + $pad * $site}]
      }
    }
    incr cluster
  }
  if {$missed} {
    error "spare clusters: $missed groups found no free place within $radius um of their centre"
  }
}

# Largest distance from a register to a spare flop, and from a cell to
# the middle of a cluster, in um
proc spare_coverage {block} {
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  set sums [dict create]
  foreach inst [$block getInsts] {
    set cluster [spare_cluster_of [$inst getName]]
    if {$cluster < 0} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $x $y]
    }
    if {![dict exists $sums $cluster]} {
      dict set sums $cluster {0.0 0.0 0}
    }
    lassign [dict get $sums $cluster] sx sy n
    dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  }
  set middles {}
  dict for {cluster sum} $sums {
    lassign $sum sx sy n
    lappend middles [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set register_worst 0.0
  foreach point [register_points $block] {
    lassign $point x y
    set d [lindex [nearest $x $y 1.0 $flops] 1]
    if {$d > $register_worst} {
      set register_worst $d
      set register_at [list $x $y]
    }
  }
  puts "spare coverage: farthest register at $register_at"
  set cell_worst 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set d [lindex [nearest [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 1.0 $middles] 1]
    set cell_worst [expr {max($cell_worst, $d)}]
  }
  list $register_worst $cell_worst
}

# Hand-off list: every spare cell with its place and the tie cell of each
# input
proc write_spare_list {block file} {
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[spare_cluster_of $name] < 0 || [regexp {_tie_} $name]} continue
    set ties {}
    foreach pin [spare_inputs [$inst getMaster]] {
      set tie [$block findInst ${name}_tie_$pin]
      if {$tie ne "NULL"} {
        lappend ties $pin:[$tie getName]
      }
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] [join $ties " "]]
  }
  set fh [open $file w]
  puts $fh "instance,master,x_um,y_um,orient,ties"
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $fh [join $row ,]
  }
  close $fh
  puts "spare list: [llength $rows] cells in $file"
}
