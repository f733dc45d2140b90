# ============================================================================
# hold_corners.tcl : hold buffers that each corner needs
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl

set level  $::env(HOLD_LEVEL)
set corner $::env(HOLD_CORNER)
set out    $::env(HOLD_OUT)

if {$level ni {ssu_channel ssu_top} || $corner ni {SS FF}} {
  puts "FAIL hold_corners: unknown level '$level' or corner '$corner'"
  exit 1
}

# ----------------------------------------------------------------------------
# Design in one corner
# ----------------------------------------------------------------------------

# The layout stages' own settings, with one corner's libraries only, so that
# every slack and delay below belongs to that corner.
set ::env(SSU_SDC_MODE) func
source $root/flow/$level/settings.tcl
set view [dict get {SS slow FF fast} $corner]
if {$level eq "ssu_top"} {
  kit_read_libs $corner [list $kit_lib_dir/fakeregfile_128x64.lib $partition_dir/ssu_channel_$view.lib]
  read_db $design_dir/eco/$design.odb
} else {
  kit_read_libs $corner $macro_libs
  read_db $design_dir/route/$design.odb
}
set ::clock_tree_built 1
read_sdc $sdc_file
source_flow_hook
read_spef $design_dir/final/$design.spef

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Each buffer's worst hold slack through it and its own delay, one line a
# buffer. Buffers on nets that the mode holds constant have neither, and
# are written as untimed.
set number {^-?[0-9.]+(e-?[0-9]+)?$}
set timed   0
set untimed 0
set report [open $out w]
foreach cell [get_cells hold*] {
  set name    [get_full_name $cell]
  set slack   [get_property [get_pins $name/Y] slack_min]
  set arrival [get_property [get_pins $name/Y] arrival_min_rise]
  set before  [get_property [get_pins $name/A] arrival_min_rise]
  if {![regexp $number $slack] || ![regexp $number $arrival] || ![regexp $number $before]} {
    puts $report "$name untimed"
    incr untimed
    continue
  }
  puts $report [format "%s %.2f %.2f" $name $slack [expr {$arrival - $before}]]
  incr timed
}
close $report
if {$timed + $untimed == 0} {
  puts "FAIL hold_corners: no hold buffer in $level"
  exit 1
}
puts "hold_corners: $level $corner, $timed timed and $untimed untimed hold buffers written to $out"
