# Deliberate test bug: a buffer moved against the east side of a scan flop
set db [odb::dbDatabase_create]
odb::read_db $db build/bsu/6_final.odb
set block [[$db getChip] getBlock]
set flop ""
set buffer ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$flop eq "" && [string match SDFH* $name]} {
    set flop $inst
  }
  if {$buffer eq "" && [string match BUFx2_* $name]} {
    set buffer $inst
  }
}
set box [$flop getBBox]
$buffer setOrient [$flop getOrient]
$buffer setLocation [$box xMax] [$box yMin]
puts "moved [$buffer getName] against [$flop getName]"
odb::write_db $db build/bsu/6_final.odb
