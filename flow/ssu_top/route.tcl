# ============================================================================
# route.tcl : ssu_top global and detailed routing, fill
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/ssu_top/settings.tcl
source $root/flow/ssu_top/transport.tcl
source $root/flow/ssu_top/clocks.tcl
source $root/flow/ssu_top/checks.tcl

set out_dir $design_dir/route
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Mode func, as for the clock tree
set ::env(SSU_SDC_MODE) func
read_corner_views
read_db $design_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
kit_set_wire_rc
set_wire_rc -clock -layer M5
set_dont_use [concat $kit_dont_use $vt_dont_use]
source_flow_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -verbose -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks $out_dir/timing_global.rpt 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$::hold_repair_options
join_transport_chains $partitions $transport_cells
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slacks $out_dir/timing_repair.rpt 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt -verbose 1 -spread_off_track
check_route_clean $out_dir/drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Hold read on global routes fell by up to 25 ps once the clock nets were
# routed, so one round of repair runs on extracted wires. The nets that it
# touched lose their wires and are routed again.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach scene [dict keys $corner_scenes] {
  read_spef -corner $scene $out_dir/$design.spef
}
report_corner_slacks $out_dir/timing_routed.rpt 1

# The clock stage balances the partitions on estimated wires, and once
# routed the top's registers come out about 50 ps earlier at SS while the
# partition clock pins gain only half that. Delay buffers ahead of the clk
# pins are taken out or added before this repair.
set signatures [net_signatures]
global_route -start_incremental
report_partition_clocks $out_dir/partition_clock_routed.rpt $partitions $partition_views
balance_partition_clocks $partitions $partition_views 0.0 8.0 BUFx4_ASAP7_75t_R 6 \
  {}
size_partition_clocks $partitions $partition_views $clock_delay_masters
report_partition_clocks $out_dir/partition_clock_sized.rpt $partitions $partition_views
repair_timing -setup -hold -hold_margin $hold_margin {*}$::hold_repair_options
join_transport_chains $partitions $transport_cells
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion_eco.rpt

remove_changed_wires $signatures

detailed_route -output_drc $out_dir/drc_eco.rpt -verbose 1 -spread_off_track
check_route_clean $out_dir/drc_eco.rpt

# The repair above runs on the extraction from before it, so its own changes
# are timed again. Where the router offers a repair on extracted wires, the
# hook runs it to the same margin.
source_flow_hook ROUTED_REPAIR_HOOK

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules and ASAP7 has no diode cell, so any
# violation stops the stage.
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "antennas: $antenna_violations violations (see $out_dir/antenna.rpt)"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since a decap cell placed after routing can break
# spacing to the wires over it.
set fillers {}
foreach vt $kit_vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_rows_filled

detailed_route -check_only -output_drc $out_dir/drc_filled.rpt
check_route_clean $out_dir/drc_filled.rpt

# ----------------------------------------------------------------------------
# Notch check
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set notch [list [expr {[$die xMax] - round($notch_width * $dbu)}] \
                [expr {[$die yMax] - round($notch_height * $dbu)}] [$die xMax] [$die yMax]]
check_notch_empty $notch

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

check_supplies_connected 0
report_design_area
write_db $out_dir/$design.odb

# Parasitics of the routed and filled layout for the next stage, written
# after the database, since extraction drops the router's patches
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
