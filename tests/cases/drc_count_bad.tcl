# Copy of a routed database with one extra M3 wire laid across the wires below it

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M3]

set net [odb::dbNet_create $block drc_count_bad]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {100 * $dbu}] [expr {80 * $dbu}]
$encoder addPoint [expr {110 * $dbu}] [expr {80 * $dbu}]
$encoder end

write_db $::env(BAD_DB)
