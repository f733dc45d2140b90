# ============================================================================
# notch_cell.tcl : one top-level cell moved into the notch
# ============================================================================
# level: ssu_top
# expect: notch

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match *INVx1* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    break
  }
}
write_db $::env(CASE_OUT)
