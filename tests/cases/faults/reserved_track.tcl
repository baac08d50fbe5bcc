# Deliberate test bug: a VDD piece on the reserved M7 track at x = 25.616 um
set db [odb::dbDatabase_create]
odb::read_db $db build/bsu/6_final.odb
set block [[$db getChip] getBlock]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[$db getTech] findLayer M7] 25600 100000 25632 110000 STRIPE
odb::write_db $db build/bsu/6_final.odb
