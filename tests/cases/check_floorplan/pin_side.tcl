# ============================================================================
# pin_side.tcl : one egress pin moved to the north edge
# ============================================================================
# level: ssu_channel
# expect: pins_south

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm {eg_data[7]}] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x     [$box xMin]
set width [expr {[$box xMax] - [$box xMin]}]
set length [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $length}] [expr {$x + $width}] [$die yMax]
write_db $::env(CASE_OUT)
