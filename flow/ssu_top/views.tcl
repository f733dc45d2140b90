# ============================================================================
# views.tcl : ssu_top abstract and timing views for integration
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/ssu_top/settings.tcl

set out_dir $design_dir/views
file mkdir $out_dir

set view $::env(VIEW)
set corners {slow SS typical TT fast FF}
if {$view ne "abstract" && ![dict exists $corners $view]} {
  error "views: unknown view '$view'"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each occupied layer is closed over the die box, and each such obstruction
# is then cut to the L. The notch holds no shape on any layer (checked after
# routing), so it stays free for the test and repair controller.
if {$view eq "abstract"} {
  read_db $design_dir/eco/$design.odb
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set notch_x [expr {double([$die xMax]) / $dbu - $notch_width}]
  set notch_y [expr {double([$die yMax]) / $dbu - $notch_height}]

  write_abstract_lef -bloat_occupied_layers $out_dir/$design.box.lef
  set in  [open $out_dir/$design.box.lef]
  set out [open $out_dir/$design.lef w]
  set cut 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
        $x0 <= 0 && $x1 >= $notch_x + $notch_width - 0.001 && $y1 > $notch_y} {
      puts $out "${indent}RECT $x0 $y0 $x1 $notch_y ;"
      puts $out "${indent}RECT $x0 $notch_y $notch_x $y1 ;"
      incr cut
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $out_dir/$design.box.lef
  puts "views: $cut obstructions cut to the L"
  exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner per session, with the partition's view of the same corner. The
# final SPEF is read back, since the timer does not see an extraction until
# it is read as SPEF. The ports get ideal drivers, so that the driving cell
# of the constraints is not counted into every arc of the view.
set corner [dict get $corners $view]
kit_read_libs $corner [list $kit_lib_dir/fakeregfile_128x64.lib $partition_dir/ssu_channel_$view.lib]
read_db $design_dir/eco/$design.odb
set ::env(SSU_SDC_MODE) func
set ::clock_tree_built 1
read_sdc_checked $sdc_file
set_drive 0 [all_inputs]
read_spef $design_dir/final/$design.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
