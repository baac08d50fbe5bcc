# Clock tree figures of clk_core and clk_cfg, one mode and corner a session
set root [file normalize [file dirname [info script]]/..]
source $root/flow/session.tcl
source $root/flow/corners.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/6_final.spef"}]
set max_insertion 350.0
set max_skew 80.0

# One corner a session, so that every arrival and slew is that corner's
load_corners $corner
read_db $database
set_wire_models
set ::clock_tree_built 1
read_constraints $root/constraints/bsu_$mode.sdc
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Slew limit on clock paths, from the SDC or the command line
set slew_limit ""
set in [open $root/constraints/bsu_$mode.sdc]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
close $in
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk the tree from the clock port through buffers, inverters and clock
# gates. Sinks are flop and macro clock pins, nodes every pin on the way.
proc walk_tree {port} {
  set sinks {}
  set nodes {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $name])} {
        lappend sinks $iterm
        lappend nodes $iterm
        continue
      }
      if {[string match ICG* $name] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} continue
      lappend nodes $iterm
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nodes $output
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $sinks $nodes]
}

puts "clock report: $database, mode $mode, corner $corner, parasitics $parasitics"

# Insertion and skew are judged in the functional mode at SS. In shift the
# clock gates have SE held high, and OpenSTA passes no edge through them.
foreach clock {clk_core clk_cfg} {
  lassign [walk_tree $clock] sinks nodes
  set low 1e30
  set high -1e30
  set timed 0
  foreach iterm $sinks {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    # Untimed pins read as infinite, which Tcl takes for a number
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    incr timed
    if {$arrival < $low} {
      set low $arrival
      set earliest [pin_name $iterm]
    }
    if {$arrival > $high} {
      set high $arrival
      set latest [pin_name $iterm]
    }
  }

  # Split at the leaf drivers: the trunk ends at the input of the cell that
  # drives the sink's net, and the leaf is that cell and its net
  set trunk_low 1e30
  set trunk_high -1e30
  set leaf_low 1e30
  set leaf_high -1e30
  foreach iterm $sinks {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set trunk [get_property [get_pins [$driver getName]/$input] arrival_max_rise]
    set trunk_low [expr {min($trunk_low, $trunk)}]
    set trunk_high [expr {max($trunk_high, $trunk)}]
    set leaf_low [expr {min($leaf_low, $arrival - $trunk)}]
    set leaf_high [expr {max($leaf_high, $arrival - $trunk)}]
  }

  set worst_slew 0.0
  set over 0
  foreach iterm $nodes {
    set pin [get_pins [pin_name $iterm]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [pin_name $iterm]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }

  puts [format "%-8s %d sinks, %d timed, insertion %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $sinks] $timed $low $high [expr {$high - $low}]]
  puts "         earliest $earliest, latest $latest"
  # The port's own share: the driving cell of the constraints and the wire
  # to the first cell of the tree
  set first [lindex [[[$::block findBTerm $clock] getNet] getITerms] 0]
  puts [format "         trunk to the leaf drivers %.1f to %.1f ps (%.1f ps of it at %s), leaf driver and wire %.1f to %.1f ps" \
    $trunk_low $trunk_high [get_property [get_pins [pin_name $first]] arrival_max_rise] [pin_name $first] \
    $leaf_low $leaf_high]
  puts [format "         worst slew %.1f ps at %s, over %d tree pins" $worst_slew $worst_pin [llength $nodes]]
  if {$slew_limit ne "" && $over} {
    fail "$clock in $mode at $corner: $over tree pins over the slew limit of $slew_limit ps"
  }
  if {$clock eq "clk_core" && $mode eq "func" && $corner eq "ss"} {
    if {$timed < [llength $sinks]} {
      fail "clk_core: [expr {[llength $sinks] - $timed}] sinks without an arrival"
    }
    if {$high > $max_insertion} {
      fail [format "clk_core insertion %.1f ps at SS, above %.0f ps" $high $max_insertion]
    }
    if {$high - $low > $max_skew} {
      fail [format "clk_core skew %.1f ps at SS, above %.0f ps" [expr {$high - $low}] $max_skew]
    }
  }
}

if {$slew_limit eq ""} {
  puts "note: the $mode constraints set no slew limit on clock paths, so slews are listed and not judged"
}
if {$failures} {
  puts "clock report: FAIL ($failures)"
  exit 1
}
puts "clock report: PASS"
