# ============================================================================
# final.tcl : ssu_channel hand-off files and routed timing
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/ssu_channel/settings.tcl

set out_dir $design_dir/final
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set scenes {ss SS ff FF}
kit_read_corner_libs $scenes $macro_libs
read_db $design_dir/route/$design.odb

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

# The kit has one set of extraction rules. The file is read back into each
# scene on its own, since one read shared by both left hold at FF a few ps
# off the sign-off reading.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach scene [dict keys $scenes] {
  read_spef -corner $scene $out_dir/$design.spef
}

check_constraints $out_dir/check_setup.rpt
report_design_area
check_vt_mix $out_dir/vt_mix.rpt $slvt_max_pct
report_clock_tree $out_dir/clock_tree.rpt
report_corner_slacks $out_dir/timing.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
