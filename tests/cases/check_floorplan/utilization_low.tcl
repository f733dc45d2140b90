# ============================================================================
# utilization_low.tcl : half of the logic cells removed
# ============================================================================
# level: ssu_channel
# expect: utilization

read_db $::env(CASE_IN)
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm SI] ne "NULL"} {
    continue
  }
  if {[incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CASE_OUT)
