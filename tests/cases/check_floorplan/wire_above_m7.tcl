# ============================================================================
# wire_above_m7.tcl : one signal wire drawn on M8 at the top
# ============================================================================
# level: ssu_top
# expect: layers

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M8]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint 20000 40000
$encoder addPoint 60000 40000
$encoder end
write_db $::env(CASE_OUT)
