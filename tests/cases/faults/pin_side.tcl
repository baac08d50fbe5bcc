# Deliberate test bug: mf_valid moved to the north edge of the placed design
set db [odb::dbDatabase_create]
odb::read_db $db build/bsu/3_place.odb
set block [[$db getChip] getBlock]
set die [$block getDieArea]
foreach bpin [[$block findBTerm mf_valid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm mf_valid]]
odb::dbBox_create $bpin $layer 50012 [expr {[$die yMax] - 240}] 50036 [$die yMax]
$bpin setPlacementStatus FIRM
odb::write_db $db build/bsu/3_place.odb
