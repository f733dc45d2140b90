# ============================================================================
# final.tcl : ssu_top layout, netlist and routed timing
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/ssu_top/settings.tcl
source $root/flow/ssu_top/clocks.tcl
source $root/flow/ssu_top/checks.tcl

set out_dir $design_dir/final
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::env(SSU_SDC_MODE) func
read_corner_views
read_db $design_dir/eco/$design.odb

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc_checked $sdc_file
source_flow_hook

# One extraction, read back into each scene on its own
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach scene [dict keys $corner_scenes] {
  read_spef -corner $scene $out_dir/$design.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_constraints_with_tree $out_dir/check_setup.rpt
report_design_area
check_vt_mix $out_dir/vt_mix.rpt $slvt_max_pct
report_clock_tree $out_dir/clock_tree.rpt
report_partition_clocks $out_dir/partition_clock.rpt $partitions $partition_views
report_corner_slacks $out_dir/timing.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
