# ============================================================================
# place.tcl : ssu_top placement, scan stitching and repair
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/scan.tcl
source $root/flow/common/stage.tcl
source $root/flow/ssu_top/settings.tcl
source $root/flow/ssu_top/transport.tcl

set out_dir $design_dir/place
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

kit_read_libs $signoff_corner $macro_libs
read_db $design_dir/floorplan/$design.odb
read_sdc_checked $sdc_file
kit_set_wire_rc
set_dont_use [concat $kit_dont_use $vt_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
source_flow_hook

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

global_placement -density $place_density
stitch_scan_chains $scan_chain_domains $scan_in_port $scan_out_port $sync_first_stage

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
global_connect

# Egress port buffers stand in the south band, under the partition pins.
set band_cells {}
foreach bterm [$block getBTerms] {
  if {![string match eg* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend band_cells $inst
    }
  }
}
set die [$block getDieArea]
add_region band [list 0 0 [expr {double([$die xMax]) / [$block getDefUnits]}] $band_height] \
  [lsort -unique $band_cells]

check_constraints $out_dir/check_setup.rpt

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_setup $out_dir/setup_global.rpt 5

# ----------------------------------------------------------------------------
# Transport registers
# ----------------------------------------------------------------------------

# A transport register drives each element input of a partition, through
# at most an inverter or buffer. The crossbar pulls these registers up to
# 75 um along the channel from their pins, which put 320 ps of wire and
# buffers on paths that the partition budgets at 300 ps. They are moved
# right above their pins and legalized with the rest.
set dbu [$block getDefUnits]
set moved 0
foreach chain [transport_chains $partitions $transport_cells] {
  lassign $chain iterm register cells
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[[$iterm getInst] getBBox] yMax] + round(2 * $partition_halo * $dbu)}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
puts "place: $moved transport registers moved above their partition pins"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

repair_design
join_transport_chains $partitions $transport_cells
detailed_placement
estimate_parasitics -placement

repair_timing -setup
join_transport_chains $partitions $transport_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
check_constraints $out_dir/check_setup.rpt
check_macros_legal
check_supplies_connected 0
report_design_area
check_vt_mix $out_dir/vt_mix.rpt $slvt_max_pct
report_setup $out_dir/setup.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v
