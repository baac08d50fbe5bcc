# Scan insertion by odb: scan_replace crashes on ASAP7, and the stock DFT
# commands order chains without regard to clocks or synchronizers.

# DFFHQNx1..3 become SDFHx1..3 of the same flavour, under the same name
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  global_connect
  puts "scan: [llength $flops] flops swapped to SDFH"
  return [llength $flops]
}

# Clock port that reaches a register pin, through clock gates
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} { return "" }
  }
}

# Snake through bands 10 um tall, west to east and back, for short chains
proc snake_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 10000)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would
# then also drive a port.
proc first_stage {inst} {
  regexp {(_sync|_reset_sync)\.stage1} [$inst getName]
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  if {[first_stage [lindex $flops end]]} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  [[lindex $flops 0] findITerm SI] connect $input_net
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
    [[lindex $flops $i] findITerm SI] connect $previous
  }

  # The RTL ties scan_out low. Synthesis shares one tie cell over the whole
  # block, so the port leaves the tie net, and the tie goes only once nothing
  # else hangs on it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect [[[lindex $flops end] findITerm QN] getNet]
  set loads 0
  foreach term [$old_net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach term [$old_net getITerms] {
      set tie [$term getInst]
      $term disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }
  return $flops
}

proc stitch_scan_chains {chain_file core_chains} {
  set block [ord::get_db_block]
  set domains [dict create clk_core {} clk_cfg {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan flop [$inst getName] has no known clock ($clock)"
    }
    dict lappend domains $clock $inst
  }

  set core [snake_order [dict get $domains clk_core]]
  set length [expr {int(ceil([llength $core] / double($core_chains)))}]
  set chains {}
  for {set k 0} {$k < $core_chains} {incr k} {
    lappend chains [lrange $core [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  }
  lappend chains [snake_order [dict get $domains clk_cfg]]

  set fh [open $chain_file w]
  puts $fh "# chain position instance (SDFH has only QN, so each stage inverts)"
  set index 0
  foreach flops $chains {
    set clock [expr {$index < $core_chains ? "clk_core" : "clk_cfg"}]
    set flops [stitch_chain $index $flops]
    puts "scan: chain $index on $clock, [llength $flops] flops"
    set position 0
    foreach inst $flops {
      puts $fh "$index $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    incr index
  }
  close $fh
}
