# ============================================================================
# scan_chain_cut.tcl : scan input of one chain flop left open
# ============================================================================
# level: ssu_channel
# expect: scan_chain_

read_db $::env(CASE_IN)
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    incr cut
    if {$cut == 1000} {
      $si disconnect
      break
    }
  }
}
write_db $::env(CASE_OUT)
