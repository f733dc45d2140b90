# ============================================================================
# notch_wire.tcl : one signal wire drawn across the notch
# ============================================================================
# level: ssu_top
# expect: notch

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set y [expr {[$die yMax] - 20000}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$die xMax] - 30000}] $y
$encoder addPoint [expr {[$die xMax] - 10000}] $y
$encoder end
write_db $::env(CASE_OUT)
