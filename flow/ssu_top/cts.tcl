# ============================================================================
# cts.tcl : ssu_top clock trees and timing repair
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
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
# registers. Slew and skew are held to sign-off's 60 ps and 30 ps.
set clock_max_slew 60
set clock_max_skew 30
clock_tree_synthesis -max_sink_slew $clock_max_slew -max_skew $clock_max_skew

estimate_parasitics -placement
report_clock_tree $out_dir/clock_tree_built.rpt
report_partition_clocks $out_dir/partition_clock_built.rpt $partitions $partition_views

# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------

# The tree builder leaves the partitions' registers 30 to 50 ps ahead of the
# top's, so every egress output took hold buffers against the top's mean.
# Buffers ahead of each partition's clk pin bring its registers within the
# tolerance of that mean at SS.
set delay_buffer    BUFx4_ASAP7_75t_R
set delay_tolerance 8.0
set delay_limit     6
set top_mean        [average [scene_arrivals [top_register_clock_pins] ss]]
set view_tables     [view_insertion_tables [dict get $partition_views ss]]
foreach inst [find_block_instances $partitions] {
  set name [$inst getName]
  set added 0
  while 1 {
    set offset [expr {[lindex [partition_clock $inst ss $view_tables] 3] - $top_mean}]
    if {$offset >= -$delay_tolerance || $added == $delay_limit} {
      break
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "clocks: %s behind %d delay buffers, %+.1f ps from the top's mean" $name $added $offset]
}
report_partition_clocks $out_dir/partition_clock_delayed.rpt $partitions $partition_views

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

# Timing already counts crosstalk, so the hold margin is kept small.
set hold_margin 5
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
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
