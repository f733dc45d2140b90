# ============================================================================
# macro_orientation.tcl : west register file left unmirrored
# ============================================================================
# level: ssu_channel
# expect: macros_MY

read_db $::env(CASE_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *meta* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
write_db $::env(CASE_OUT)
