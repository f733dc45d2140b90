# ============================================================================
# pin_layer.tcl : one ingress pin moved up to M7
# ============================================================================
# level: ssu_channel
# expect: layers

read_db $::env(CASE_IN)
set tech  [ord::get_db_tech]
set bpin  [lindex [[[ord::get_db_block] findBTerm {in_data[3]}] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer M7] $x0 $y0 $x1 $y1
write_db $::env(CASE_OUT)
