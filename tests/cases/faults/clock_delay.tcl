# Deliberate test bug: a chain of buffers in the clk_core tree, at the port
# (every sink late) or at one code-count flop's clock pin (FAULT_AT=flop),
# whose arrival was the latest on run r4
set db [odb::dbDatabase_create]
odb::read_db $db build/bsu/6_final.odb
set block [[$db getChip] getBlock]
set master [$db findMaster BUFx2_ASAP7_75t_R]

if {[info exists ::env(FAULT_AT)] && $::env(FAULT_AT) eq "flop"} {
  set stages 3
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_code_count.* [$inst getName]]} break
  }
  set loads [list [$inst findITerm CLK]]
} else {
  set stages 5
  set loads {}
  foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    lappend loads $iterm
  }
}

set source [[lindex $loads 0] getNet]
set location [[[lindex $loads 0] getInst] getLocation]
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master fault_clock_delay_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set source [odb::dbNet_create $block fault_clock_delay_net_$stage]
  [$buffer findITerm Y] connect $source
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source
}
odb::write_db $db build/bsu/6_final.odb
