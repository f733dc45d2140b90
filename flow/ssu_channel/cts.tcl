# ============================================================================
# cts.tcl : ssu_channel clock tree and timing repair
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/common/scan.tcl
source $root/flow/ssu_channel/settings.tcl

set out_dir $design_dir/cts
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

kit_read_corner_libs {ss SS ff FF} $macro_libs
read_db $design_dir/place/$design.odb
read_sdc_checked $sdc_file
kit_set_wire_rc
set_wire_rc -clock -layer M5
set_dont_use [concat $kit_dont_use $vt_dont_use]
source_flow_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set macro_clock_gates [detach_macro_gate_clocks]

# Sign-off allows 60 ps of clock pin slew at the typical corner. The tree is
# built to meet it at SS. Its skew is held to 30 ps, about half of the 5% of
# the period that sign-off allows between a port register and the mean. The
# tree builder spends up to a tenth of the period on skew for setup unless
# told not to, and each such skew costs hold buffers on the paths it skews.
set clock_max_slew 60
set clock_max_skew 30
clock_tree_synthesis -max_sink_slew $clock_max_slew -max_skew $clock_max_skew -useful_skew 0

# The register files ask 50 ps of hold at their inputs. Their clock gates
# hang one level above the leaves, so the files are clocked a gate earlier
# than the registers, which saves about a tenth of the hold buffers. Each
# gate drives 25 fF of macro pin, which the gate of the RTL's wrapper takes
# over 300 ps to slew at SS, so the widest gate is used.
set macro_gate_master ICGx8DC_ASAP7_75t_R
attach_macro_gate_clocks $macro_clock_gates $macro_gate_master 2

estimate_parasitics -placement
report_clock_tree $out_dir/clock_tree_built.rpt

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------

set chains {}
foreach {chain port} $scan_chain_domains {
  lappend chains $chain
}
reorder_scan_chains $chains $scan_in_port $scan_out_port $sync_first_stage

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_checked $sdc_file
check_constraints $out_dir/check_setup.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slacks $out_dir/timing_tree.rpt 1

# The margin keeps hold inside the partition for the top's flat timing,
# which reads it a few ps worse than the partition alone.
set hold_margin 10
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
check_macros_legal
check_supplies_connected 0
report_design_area
check_vt_mix $out_dir/vt_mix.rpt $slvt_max_pct
report_clock_tree $out_dir/clock_tree.rpt
report_corner_slacks $out_dir/timing.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db $out_dir/$design.odb
