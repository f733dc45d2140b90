# ============================================================================
# layout_image.tcl : picture of a routed layout from its DEF
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl

set macro_lefs [split [string trim $::env(IMAGE_LEFS)]]
kit_read_lefs $macro_lefs
read_def $::env(IMAGE_DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
