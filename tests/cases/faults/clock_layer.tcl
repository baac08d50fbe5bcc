# Deliberate test bug: a 3 um M3 piece on the clk_core port net, a trunk net
set db [odb::dbDatabase_create]
odb::read_db $db build/bsu/6_final.odb
set block [[$db getChip] getBlock]
set net [[$block findBTerm clk_core] getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[$db getTech] findLayer M3] ROUTED
$encoder addPoint 116856 20000
$encoder addPoint 116856 23000
$encoder end
odb::write_db $db build/bsu/6_final.odb
