# ============================================================================
# egress_pin_shift.tcl : one top egress pin moved off its partition pin
# ============================================================================
# level: ssu_top
# expect: pin_drop

read_db $::env(CASE_IN)
set bpin [lindex [[[ord::get_db_block] findBTerm {eg5_data[17]}] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [expr {[$box xMin] + 864}]
set y0 [$box yMin]
set x1 [expr {[$box xMax] + 864}]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
write_db $::env(CASE_OUT)
