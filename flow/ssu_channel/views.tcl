# ============================================================================
# views.tcl : ssu_channel abstract and timing views for the top
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/ssu_channel/settings.tcl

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

# Layers M1 to M6 are closed over the whole partition, which leaves M7 free
# for the top's vertical drops.
if {$view eq "abstract"} {
  read_db $design_dir/route/$design.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner per session, and constraints without port drivers, so that the
# driving cell's delay is not counted into every arc of the view. The final
# stage's SPEF is read back, because the timer does not see an extraction
# until it is read as SPEF, and a view without wires gave about 60 ps less
# clock insertion at SS than the partition's routed tree.
kit_read_libs [dict get $corners $view] $macro_libs
read_db $design_dir/route/$design.odb
set ::env(SSU_SDC_MODE) views
set ::clock_tree_built 1
read_sdc_checked $sdc_file
read_spef $design_dir/final/$design.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib

# Mean clock insertion of the registers
#
# The view's clock tree paths span the register files and the gated
# branches, and their midpoint lies about 19 ps after the registers' mean at
# SS. The top balances its tree to this mean, taken midway between early and
# late arrival as flat timing reads it, at the zero input slew of the view.
set_propagated_clock [all_clocks]
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set total [expr {$total + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "views: no register clock pin"
}
set clock_file [open $out_dir/${design}_${view}_clock.txt w]
puts $clock_file [format "register_mean %.2f" [expr {$total / $count}]]
puts $clock_file "registers $count"
close $clock_file
