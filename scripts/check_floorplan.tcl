# Floorplan and scan targets of bsu, held against the databases and the flow
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_place.odb"}]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

proc overlaps {a b} {
  expr {[lindex $a 2] > [lindex $b 0] && [lindex $a 0] < [lindex $b 2] &&
        [lindex $a 3] > [lindex $b 1] && [lindex $a 1] < [lindex $b 3]}
}
proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Utilization at the floorplan, before scan, taps left out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [$block getCoreArea]
set keepout_size [expr {30 * $dbu}]
set keepout [list [expr {[lindex $die 2] - $keepout_size}] [expr {[lindex $die 3] - $keepout_size}] \
  [lindex $die 2] [lindex $die 3]]
set free [expr {double([$core dx]) * [$core dy]}]
set dx [expr {min([lindex $keepout 2], [$core xMax]) - max([lindex $keepout 0], [$core xMin])}]
set dy [expr {min([lindex $keepout 3], [$core yMax]) - max([lindex $keepout 1], [$core yMin])}]
set free [expr {$free - max(0, $dx) * max(0, $dy)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $free}]
if {abs($utilization - 52.0) <= 2.0} {
  pass [format "utilization at the floorplan %.2f %%" $utilization]
} else {
  fail [format "utilization at the floorplan %.2f %%, target 52 +- 2" $utilization]
}

# Everything else on the placed design
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Routed shapes of a net as {layer xMin yMin xMax yMax}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set shape [odb::dbShape]
    if {[$wire getShape $i $shape] && ![$shape isVia]} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Keep-out: its placement blockage, a routing blockage on M1 to M9, and no
# cell, row, macro or wire inside it
set blocked 0
foreach blockage [$block getBlockages] {
  if {[box_of $blockage] eq $keepout} {
    set blocked 1
  }
}
if {$blocked} {
  pass "keep-out placement blockage"
} else {
  fail "no placement blockage covers the 30 x 30 um keep-out"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
        [box_of $box] eq $keepout} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no $layer routing blockage covers the keep-out"
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of $inst] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_of $row] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_of $shape] $keepout]} {
        lappend intruders "[$net getName] grid"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[overlaps [lrange $shape 1 4] $keepout]} {
      lappend intruders "[$net getName] wire"
    }
  }
}
if {[llength $intruders] == 0} {
  pass "keep-out is clear"
} else {
  fail "keep-out holds [llength $intruders] objects, first [lrange [lsort -unique $intruders] 0 4]"
}

# Pin sides
set die_lx [lindex $die 0]
set die_ly [lindex $die 1]
set die_ux [lindex $die 2]
set die_uy [lindex $die 3]
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  set side ""
  if {[$box xMin] == $die_lx} { set side west }
  if {[$box xMax] == $die_ux} { set side east }
  if {[$box yMin] == $die_ly} { set side south }
  if {[$box yMax] == $die_uy} { set side north }
  set height [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  switch -glob $name {
    mf_* { set wanted west }
    ec_* { set wanted east }
    default { set wanted south }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  } elseif {$side eq "east" && ($height < 20.0 || $height > 200.0 || [$box yMax] > [lindex $keepout 1])} {
    lappend misplaced "$name (east at [format %.1f $height] um)"
  }
}
if {[llength $misplaced] == 0} {
  pass "pin sides"
} else {
  fail "[llength $misplaced] pins off their side, first [lrange $misplaced 0 4]"
}

# Macros
set counts [dict create fakeram7_2048x39 0 fakeram_256x64 0 fakeregfile_64x64 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict incr counts [$master getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is [$inst getOrient]"
  }
}
if {$counts eq [dict create fakeram7_2048x39 6 fakeram_256x64 6 fakeregfile_64x64 8]} {
  pass "macro counts $counts"
} else {
  fail "macro counts $counts"
}

# Scan chains, traced through buffers and inverters from each scan_in port
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { lappend ports [$port getName] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  list $flops $ports
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "clk_core" : "clk_cfg"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set wrong 0
  while {1} {
    lassign [scan_loads $net] flops ports
    if {"scan_out\[$chain\]" in $ports} break
    if {[llength $flops] != 1} {
      fail "chain $chain breaks after $length flops ([llength $flops] next stages, ports $ports)"
      set last ""
      break
    }
    set last [lindex $flops 0]
    if {[clock_port [$last findITerm CLK]] ne $wanted} { incr wrong }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  incr stitched $length
  if {$length == 0 || $last eq ""} continue
  if {$wrong} {
    fail "chain $chain holds $wrong flops not on $wanted"
  } elseif {[regexp {(_sync|_reset_sync)\.stage1} [$last getName]]} {
    fail "chain $chain ends on synchronizer stage [$last getName]"
  } else {
    pass "chain $chain: $length flops on $wanted"
  }
}
if {$stitched == $scan_flops} {
  pass "all $scan_flops scan flops are on a chain"
} else {
  fail "$stitched of $scan_flops scan flops are on a chain"
}

# Routing layers: signals stop at M7 in the flow and in the database
set settings 0
foreach script [glob $root/flow/*.tcl] {
  set in [open $script]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_routing_layers.*-(signal|clock)\s+(M\d)-M(\d)} $line -> kind low high]} {
      incr settings
      if {$high > 7} { fail "[file tail $script] routes $kind nets up to M$high" }
    }
  }
  close $in
}
if {$settings == 0} {
  fail "the flow sets no routing layers"
}
set high_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high_pins [$port getName] }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > 7} { incr high_wires }
  }
}
if {[llength $high_pins] == 0 && $high_wires == 0} {
  pass "signal routing on M1 to M7 ($settings layer settings in the flow)"
} else {
  fail "signals above M7: [llength $high_pins] pins, $high_wires wire shapes"
}

if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
exit 0
