# ============================================================================
# cts.tcl : ssu_top clock trees and timing repair
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/common/scan.tcl
source $root/flow/ssu_top/settings.tcl
source $root/flow/ssu_top/transport.tcl
source $root/flow/ssu_top/clocks.tcl
source $root/flow/ssu_top/checks.tcl

set out_dir $design_dir/cts
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Mode func from here on. In mode flow the free test pins reach the reg_clk
# domain under a one-period bound that also counts the clock latency, which
# no layout meets and which stalled the repair of every other path. The
# hold paths of shift mode (chains and scan ports) are timed in func too.
set ::env(SSU_SDC_MODE) func

read_corner_views
read_db $design_dir/place/$design.odb
read_sdc_checked $sdc_file
kit_set_wire_rc
set_wire_rc -clock -layer M5
set_dont_use [concat $kit_dont_use $vt_dont_use]
source_flow_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' clock pins are sinks with the insertion delay of their
# timing views, so the trunk reaches them that much ahead of the top's
# registers. Slew and skew are held to sign-off's 60 ps and 30 ps. Without
# -useful_skew 0 the tree builder spent up to a tenth of the period on skew
# for setup, which spread the top's registers over 40 to 180 ps from one
# partition view to the next and cost hold buffers on every skewed path.
set clock_max_slew 60
set clock_max_skew 30
clock_tree_synthesis -max_sink_slew $clock_max_slew -max_skew $clock_max_skew -useful_skew 0

estimate_parasitics -placement
report_clock_tree $out_dir/clock_tree_built.rpt
report_partition_clocks $out_dir/partition_clock_built.rpt $partitions $partition_views

# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------

# Buffers ahead of a partition's clk pin bring its registers within the
# tolerance of the aim, centred between SS and FF. Once routed, the
# partitions' registers come out about 22 ps later against the top's than
# on these estimates, so they are aimed that much early here. Aimed late,
# the hold repair below padded the element inputs for clocks that the route
# stage then took back.
balance_partition_clocks $partitions $partition_views -22.0 8.0 BUFx4_ASAP7_75t_R 6 \
  {estimate_parasitics -placement}
estimate_parasitics -placement
report_partition_clocks $out_dir/partition_clock_delayed.rpt $partitions $partition_views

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

set ::clock_tree_built 1
read_sdc_checked $sdc_file
check_constraints_with_tree $out_dir/check_setup.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slacks $out_dir/timing_tree.rpt 1

# Timing already counts crosstalk, so the hold margin is kept small. Setup
# repair takes out no buffers: with the gated register files' partition
# view, a repair that took out 2,415 buffers ended 200 ps worse than it
# began once timed in full, and was taken back whole before hold repair.
set hold_margin 5
repair_design
repair_timing -setup -hold -skip_buffer_removal -hold_margin $hold_margin {*}$::hold_repair_options
join_transport_chains $partitions $transport_cells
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
report_partition_clocks $out_dir/partition_clock.rpt $partitions $partition_views
report_corner_slacks $out_dir/timing.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db $out_dir/$design.odb
