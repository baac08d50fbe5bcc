# Scan chains in clock-tree order
#
# The chains are stitched at global placement, in bands across the die, so
# neighbours in a chain often hang on different tree branches. On run r7
# the worst hold path at FF was such a link, clocked 65 ps apart. Once the
# tree is built, each core chain keeps its flops, its first and its last,
# and the flops between are put in the order in which a walk down the tree
# reaches them, so that most links join flops of one leaf buffer.

# Output net of a tree cell whose clock input is the given pin
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} { return "" }
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

# Rank of every register below a clock net, in walk order. Sinks of one net
# go in bands 10 um tall, and the subtrees of one net by where their
# drivers stand, so that the walk stays local.
proc tree_ranks {net ranks_var} {
  upvar $ranks_var ranks
  set flops {}
  set subtrees {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set band [expr {int($y / 10000)}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $band $along $inst]
      continue
    }
    set output [tree_output $iterm]
    if {$output ne "" && $output ne "NULL"} {
      lappend subtrees [list $band $along $output]
    }
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    dict set ranks [[lindex $entry 2] getName] [dict size $ranks]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $subtrees]] {
    tree_ranks [lindex $entry 2] ranks
  }
}

# Links that join two leaf nets, and the distance from flop to flop in um
proc chain_links {flops} {
  set across 0
  set length 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set from [lindex $flops $i-1]
    set to [lindex $flops $i]
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr across
    }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  list $across [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc order_chains_by_tree {chain_file tree_chain_file core_chains clock_port} {
  set block [ord::get_db_block]
  set ranks [dict create]
  tree_ranks [[$block findBTerm $clock_port] getNet] ranks

  # The chain list drops the escapes from the names
  set by_name [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }

  set chains [dict create]
  set fh [open $chain_file]
  foreach line [split [read $fh] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      dict lappend chains $chain $name
    }
  }
  close $fh

  set out [open $tree_chain_file w]
  puts $out "# chain position instance, in clock-tree order (SDFH has only QN, so each stage inverts)"
  dict for {chain names} $chains {
    set flops [lmap name $names {dict get $by_name $name}]
    if {$chain < $core_chains} {
      set keyed {}
      foreach inst [lrange $flops 1 end-1] {
        set name [$inst getName]
        if {![dict exists $ranks $name]} {
          error "scan flop $name of chain $chain is not below $clock_port"
        }
        lappend keyed [list [dict get $ranks $name] $inst]
      }
      set middle [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
      set ordered [concat [list [lindex $flops 0]] $middle [list [lindex $flops end]]]
      lassign [chain_links $flops] across_before length_before
      lassign [chain_links $ordered] across_after length_after
      set removed [relink_chain $chain $flops $ordered]
      puts [format "scan: chain %d, %d flops, links across leaf nets %d before and %d after, %.0f um and %.0f um from flop to flop, %d link buffers taken out" \
        $chain [llength $flops] $across_before $across_after $length_before $length_after $removed]
      set flops $ordered
    }
    set position 0
    foreach inst $flops {
      puts $out "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $out
}

# Each SI pin after the first moves to the QN net of its new predecessor.
# Repair at placement put buffers on some links. A buffer that then drives
# nothing is taken out, and the new links are repaired with the rest of
# the tree stage.
proc relink_chain {chain old new} {
  set targets {}
  for {set i 1} {$i < [llength $new]} {incr i} {
    set source [[[lindex $new $i-1] findITerm QN] getNet]
    if {$source eq "NULL"} {
      error "scan flop [[lindex $new $i-1] getName] of chain $chain has no QN net"
    }
    lappend targets $source
  }
  set old_nets {}
  for {set i 1} {$i < [llength $new]} {incr i} {
    set pin [[lindex $new $i] findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect [lindex $targets $i-1]
  }
  set removed 0
  foreach net $old_nets {
    incr removed [remove_unloaded_buffers $net]
  }
  return $removed
}

proc remove_unloaded_buffers {net} {
  set removed 0
  while {1} {
    if {[llength [$net getBTerms]]} { return $removed }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { return $removed }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $removed
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
