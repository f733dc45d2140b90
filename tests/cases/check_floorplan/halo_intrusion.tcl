# ============================================================================
# halo_intrusion.tcl : one cell moved into a macro halo
# ============================================================================
# level: ssu_channel
# expect: halos

read_db $::env(CASE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match *INVx1* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 540}] [$box yMin]
    break
  }
}
write_db $::env(CASE_OUT)
