# ============================================================================
# route.tcl : ssu_channel global and detailed routing, fill
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/common/timing.tcl
source $root/flow/ssu_channel/settings.tcl

set out_dir $design_dir/route
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

kit_read_corner_libs {ss SS ff FF} $macro_libs
read_db $design_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
kit_set_wire_rc
set_wire_rc -clock -layer M5
set_dont_use [concat $kit_dont_use $vt_dont_use]
source_flow_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -verbose -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks $out_dir/timing_global.rpt 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slacks $out_dir/timing_repair.rpt 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_route_clean $out_dir/drc.rpt

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Hold at FF reads about 5 ps worse on extracted wires than on the global
# routes. Where the router offers a repair on extracted wires, the hook runs
# it to the same margin.
source_flow_hook ROUTED_REPAIR_HOOK

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so the check is expected to find
# nothing. Any violation stops the stage, because ASAP7 has no diode cell.
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "antennas: $antenna_violations violations (see $out_dir/antenna.rpt)"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, in every flavour, since each must match the implant
# of its neighbours. A decap cell placed after routing can break spacing to
# the wires over it.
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
# Checks and outputs
# ----------------------------------------------------------------------------

check_supplies_connected 0
report_design_area
write_db $out_dir/$design.odb
