# Clock tree of clk_core, built by placement
#
# Every register and macro clock pin is driven by a leaf buffer at the
# centre of at most leaf_size sinks. Each clock gate drives only leaf
# buffers, at most gate_fanout of them, so a large gate is split into clones
# that share its enable, each at the centre of its registers. Free registers
# and the macros get a plain buffer in the gate's place. Above that level
# the gates are grouped by location under branch buffers, and those again
# until one buffer remains, which the root buffer at the pin drives. Every
# sink thus sees the same number of stages, and the tree is balanced by
# where its drivers stand and by their threshold flavour, without delay
# cells.

set clock_tree_cells {
  root    BUFx24_ASAP7_75t_SL
  trunk   BUFx24_ASAP7_75t_SL
  branch  BUFx16f_ASAP7_75t_SL
  free    BUFx8_ASAP7_75t_SL
  gate    ICGx4_ASAP7_75t_SL
  leaf    BUFx6f_ASAP7_75t_SL
  macro   BUFx12f_ASAP7_75t_SL
}
set test_enable_cell BUFx4_ASAP7_75t_R
set leaf_size 20
set gate_fanout 8
set free_fanout 4
set leaf_span 15
set gate_span 30
set branch_span 40
set branch_fanout 12
set trunk_fanout 5

# Split items {x y payload} into location groups of at most size items
# and at most span um across, halving the longer side at the median
proc split_by_location {items size span} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $items] <= $size && $across <= $span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # Halves in whole groups, so that no group ends up far below the size
  set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
  set half [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]
}

# A new cell of the tree at a point, its output on a new clock net
proc add_tree_cell {kind point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $::clock_tree_cells $kind]]
  set index [incr ::clock_tree_count($kind)]
  set inst [odb::dbInst_create $block $master clock_${kind}_$index]
  dict set ::clock_driver_kind [$inst getName] $kind
  set net [odb::dbNet_create $block clock_${kind}_net_$index]
  $net setSigType CLOCK
  set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
  [$inst findITerm $output] connect $net
  place_tree_cell $inst $point
  list $inst $net
}

proc place_tree_cell {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc tree_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  $inst findITerm A
}

# Leaf buffers over sink pins; returns their inputs as {x y iterm}
proc add_leaves {pins} {
  set inputs {}
  set sinks {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  foreach group [split_by_location $sinks $::leaf_size $::leaf_span] {
    set point [centre $group]
    lassign [add_tree_cell leaf $point] inst net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list {*}$point [tree_input $inst]]
  }
  return $inputs
}

# Test enables of clones
# The clones of a gate stand at the centres of their registers, up to 75 um
# from where the gate was placed, so their test enables hung as long tails
# on the scan enable tree. On run r7 that gave 378 ps of slew at FF on the
# extracted routing, against 253 ps on the global route estimate that
# repair saw. Each group of clones gets a buffer of its own on that net.
proc buffer_test_enable {net gates} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::test_enable_cell]
  set items [lmap gate $gates {
    set pin [$gate findITerm SE]
    list {*}[lrange [$pin getAvgXY] 1 2] $pin
  }]
  foreach group [split_by_location $items $::gate_fanout $::gate_span] {
    set index [incr ::clock_tree_count(enable)]
    set inst [odb::dbInst_create $block $master test_enable_buffer_$index]
    set buffered [odb::dbNet_create $block test_enable_net_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    foreach item $group {
      set pin [lindex $item 2]
      $pin disconnect
      $pin connect $buffered
    }
    place_tree_cell $inst [centre $group]
  }
}

proc connect_inputs {net inputs} {
  foreach input $inputs {
    set iterm [lindex $input 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc build_clock_tree {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  array unset ::clock_tree_count
  set ::clock_driver_kind [dict create]
  set level {}
  set free_pins {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free_pins $iterm
    }
  }

  # Clock gates, split into clones of at most gate_fanout leaves
  set gate_size [expr {$::leaf_size * $::gate_fanout}]
  set gate_master [[ord::get_db] findMaster [dict get $::clock_tree_cells gate]]
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend pins $iterm
      }
    }
    set sinks [lmap iterm $pins {list {*}[lrange [$iterm getAvgXY] 1 2] $iterm}]
    set first 1
    set clones {}
    foreach group [split_by_location $sinks $gate_size $::gate_span] {
      set leaves [add_leaves [lmap sink $group {lindex $sink 2}]]
      set point [centre $leaves]
      if {$first} {
        $gate swapMaster $gate_master
        dict set ::clock_driver_kind [$gate getName] gate
        $gated_net setSigType CLOCK
        place_tree_cell $gate $point
        connect_inputs $gated_net $leaves
        set first 0
        set clone $gate
      } else {
        lassign [add_tree_cell gate $point] clone net
        [$clone findITerm ENA] connect $enable
        [$clone findITerm SE] connect $test_enable
        connect_inputs $net $leaves
      }
      lappend level [list {*}$point [$clone findITerm CLK]]
      lappend clones $clone
    }
    if {[llength $clones] > 1} {
      buffer_test_enable $test_enable $clones
    }
  }

  # Free registers and macros, behind a buffer at the gate level. A macro
  # clock pin carries 25 fF, so each macro gets a leaf buffer of its own.
  set flop_pins {}
  set macro_pins {}
  foreach iterm $free_pins {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_pins [$iterm getInst] $iterm
    } else {
      lappend flop_pins $iterm
    }
  }
  set leaves [add_leaves $flop_pins]
  dict for {inst pins} $macro_pins {
    set point [centre [lmap iterm $pins {lrange [$iterm getAvgXY] 1 2}]]
    lassign [add_tree_cell macro $point] buffer net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [list {*}$point [tree_input $buffer]]
  }
  foreach group [split_by_location $leaves $::free_fanout $::gate_span] {
    set point [centre $group]
    lassign [add_tree_cell free $point] inst net
    connect_inputs $net $group
    lappend level [list {*}$point [tree_input $inst]]
  }

  # Branches
  set next {}
  foreach group [split_by_location $level $::branch_fanout $::branch_span] {
    set point [centre $group]
    lassign [add_tree_cell branch $point] inst net
    connect_inputs $net $group
    lappend next [list {*}$point [tree_input $inst]]
  }
  set level $next

  # Trunk levels, grouped the same way, until one driver is left
  while {[llength $level] > 1} {
    set next {}
    foreach group [split_by_location $level $::trunk_fanout 1e6] {
      set point [centre $group]
      lassign [add_tree_cell trunk $point] inst net
      connect_inputs $net $group
      lappend next [list {*}$point [tree_input $inst]]
    }
    set level $next
  }

  # Root buffer above the pin, clear of the macros and their halos that
  # stand in front of it
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core_bottom [[$block getCoreArea] yMin]
  set y [expr {$core_bottom + 2 * $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] <= $core_bottom + $dbu &&
        [$box xMin] - 4 * $dbu < $x && [$box xMax] + 4 * $dbu > $x} {
      set y [expr {max($y, [$box yMax] + 3 * $dbu)}]
    }
  }
  lassign [add_tree_cell root [list $x $y]] inst net
  connect_inputs $net $level
  [tree_input $inst] connect $port_net

  set summary {}
  foreach kind {root trunk branch gate free leaf macro enable} {
    if {[info exists ::clock_tree_count($kind)]} {
      lappend summary "$::clock_tree_count($kind) $kind"
    }
  }
  puts "clock tree of $port: [llength $gates] gates, [llength $free_pins] free sinks, cells added: [join $summary {, }]"
}

# Balancing
# Drivers whose latest sink is more than goal ps ahead of the latest sink
# of the whole tree are slowed by one step, first the gate level and then
# the leaves: the same cell in a slower threshold flavour, which keeps the
# footprint and the input load. Timing is taken from the propagated clock
# on placement parasitics.
set slower_flavour {_SL _L _R}

proc subtree_latest {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set latest -1e30
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[dict exists $::clock_driver_kind [$load getName]]} {
      set arrival [subtree_latest $load]
    } else {
      set arrival [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  dict set ::clock_latest [$inst getName] $latest
  return $latest
}

proc balance_clock_tree {root goal rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::clock_latest [dict create]
    set latest [subtree_latest $root]
    set slowed 0
    foreach level {{gate free} {leaf macro}} {
      dict for {name kind} $::clock_driver_kind {
        if {$kind ni $level} continue
        if {[dict get $::clock_latest $name] >= $latest - $goal} continue
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        regexp {(_[A-Z]+)$} $master -> flavour
        set next [lindex $::slower_flavour [expr {[lsearch $::slower_flavour $flavour] + 1}]]
        if {$next eq ""} continue
        set slower [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master $next]]
        if {$slower eq "NULL"} continue
        $inst swapMaster $slower
        incr slowed
      }
      if {$slowed} break
    }
    puts [format "clock balance round %d: latest sink %.1f ps, %d drivers slowed" $round $latest $slowed]
    if {!$slowed} break
  }
}
