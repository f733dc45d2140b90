# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

lassign $argv level out_dir
if {$level eq "" || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTPUT_DIR"
}
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. Kit libraries first, so that they set ps and fF.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}

# Same cells as the layout flow bars. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
flow_source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_options [list -top $level]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend read_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# Registers pair by name with the RTL for the sign-off comparison, and keep
# the RTL's polarity for the equivalence check.
set_design_rules -same_polarity -plain_box_pins
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A unit of the top, synthesized alone, takes the units' constraints.
set sdc_file constraints/$level.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc_file $::env(SYNTH_SDC)
}
set ::env(SSU_SDC_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled clock gate would be removed otherwise.
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/${level}_results.txt
report_estimate > $out_dir/${level}_estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${level}_checks.txt
write_netlist $out_dir/$level.v

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

report_cell_usage > $out_dir/${level}_counts.txt

set all_cells 0
set buffers 0
set ties 0
set flops 0
set clock_gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set by_vt [dict create R 0 L 0 SL 0]
set counts [open $out_dir/${level}_counts.txt]
while {[gets $counts line] >= 0} {
  if {[scan $line "%d %f %s" count area cell] != 3} {
    continue
  }
  if {$cell eq "cells"} {
    continue
  }
  incr all_cells $count
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    incr macros $count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr by_vt $vt $count
  switch -glob $cell {
    BUF*  { incr buffers $count }
    HB*   { incr buffers $count }
    TIE*  { incr ties $count }
    DFF*  { incr flops $count }
    SDF*  { incr flops $count }
    ICG*  { incr clock_gates $count }
  }
}
close $counts

set standard_cells [expr {$all_cells - $macros}]
set report [open $out_dir/${level}_cells.txt w]
puts $report "level        $level"
puts $report "parameters   $::env(SYNTH_PARAMS)"
puts $report "cells        $standard_cells"
puts $report "logic_cells  [expr {$standard_cells - $buffers - $ties}]"
puts $report "flops        $flops"
puts $report "clock_gates  $clock_gates"
puts $report "buffers      $buffers"
puts $report "macros       $macros"
puts $report "cell_area    [format %.1f $cell_area]"
puts $report "macro_area   [format %.1f $macro_area]"
dict for {vt count} $by_vt {
  set share [expr {$standard_cells ? 100.0 * $count / $standard_cells : 0.0}]
  puts $report [format "vt_%-9s %d (%.1f%%)" $vt $count $share]
}
close $report
