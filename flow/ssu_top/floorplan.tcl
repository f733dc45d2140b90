# ============================================================================
# floorplan.tcl : ssu_top L outline, partitions, grid, pins, regions
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/scan.tcl
source $root/flow/common/stage.tcl
source $root/flow/ssu_top/settings.tcl
source $root/flow/ssu_top/transport.tcl

set out_dir $design_dir/floorplan
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

kit_read_lefs $macro_lefs
kit_read_libs $signoff_corner $macro_libs
read_verilog $netlist
link_design $design

# The test multiplexers are kit cells, so that case analysis on test_mode
# cuts their test path in functional mode. Repair once rewrote one into
# reconverging gates, and the reset then reached a partition by a timed path
# past its transport register, so they are kept as drawn.
set_dont_touch [get_cells $test_mux_cells]
read_sdc_checked $sdc_file
kit_set_wire_rc
set_dont_use [concat $kit_dont_use $vt_dont_use]
source_flow_hook

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Partitions in channel order, from the digits of their instance names
set slots {}
foreach inst [find_block_instances $partitions] {
  if {![regexp {(\d+)$} [$inst getName] -> channel]} {
    error "floorplan: no channel number in [$inst getName]"
  }
  lappend slots [list $channel $inst]
}
set slots [lsort -integer -index 0 $slots]
set channels [llength $slots]
if {$channels == 0} {
  error "floorplan: no partition matches $partitions"
}

set master           [[lindex $slots 0 1] getMaster]
set partition_width  [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set pitch            [expr {$partition_width + $partition_channel}]
set die_width        [expr {$channels * $pitch}]
set die_height       [expr {$band_height + $partition_height + $channel_height + $notch_height}]
set notch_x          [expr {$die_width - $notch_width}]
set notch_y          [expr {$die_height - $notch_height}]

# The die is an L. Rows, grid and pins follow the polygon, which leaves
# the notch empty.
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
                  $notch_x $die_height 0 $die_height]
initialize_floorplan -site $kit_site -die_area $outline -core_area $outline
kit_make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# The grid clips the rail on the notch's south edge, so the row below that
# edge would have no upper rail east of the notch corner. It stops at the
# corner instead.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set sites  [expr {($notch_x_dbu - $x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Every partition is R0 and centred in its pitch. Pitch and offset are
# multiples of 0.144 um, so the partition pins stay on the top's M3 and M5
# tracks.
set partition_y $band_height
foreach item $slots {
  lassign $item channel inst
  set x [expr {$partition_channel / 2.0 + $channel * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set partition_top [expr {$partition_y + $partition_height}]

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width \
  -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width \
  -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width \
  -spacing $pdn_m7_spacing -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width \
  -spacing $pdn_m8_spacing -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width \
  -spacing $pdn_m9_spacing -pitch $pdn_m9_pitch -offset $pdn_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions bring their grid up to M6 straps. M7 straps of the core
# grid cross them and take vias at a wider cut pitch, which the V6 spacing
# rule needs.
define_pdn_grid -name partitions -macro -default -voltage_domains CORE \
  -halo [list $partition_halo $pdn_band_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Under a partition, the south band is fed by the M5 straps that stand in
# gaps between its egress columns on M5 (settings.tcl, Power grid). Each M5
# column is closed from the die edge to the partition while the grid is
# built, which drops the other straps there, and opened again for the pins
# and the router.
set m5_layer [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach item $slots {
  set inst   [lindex $item 1]
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m5_layer} {
          lappend keepouts [odb::dbObstruction_create $block $m5_layer \
            [$box xMin] 0 [$box xMax] $bottom]
        }
      }
    }
  }
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each egress pin stands on the die edge right under the partition pin it
# connects to, on the same layer.
set placed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^eg(\d+)_(.*)$} [$bterm getName] -> channel pin]} {
    continue
  }
  set inst [lindex [lsearch -inline -integer -index 0 $slots $channel] 1]
  set iterm [$inst findITerm "eg_$pin"]
  if {$iterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin eg_$pin"
  }
  set box   [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] \
    -pin_size [list [layer_min_width $layer] $pin_length] -force_to_die_boundary
  incr placed
}
puts "pins: $placed egress pins under their partitions"

# The clock pin stands at the middle of the north edge, above the middle
# of the partition row. From the northwest corner, the trunk to partition 7
# was about 300 um longer and the top registers were clocked 180 ps later
# at SS.
place_pin -pin_name $clock_pin -layer $clock_pin_layer \
  -location [list [expr {$die_width / 2.0}] $die_height] \
  -pin_size [list [layer_min_width $clock_pin_layer] $pin_length] -force_to_die_boundary

# Test pins stand on the north edge just west of the notch, ingress and
# the reset further west.
set test_names  [get_port_names $test_pins]
set north_names {}
foreach name [get_port_names $pins_north] {
  if {$name ni $test_names && $name ne $clock_pin} {
    lappend north_names $name
  }
}
set_io_pin_constraint -pin_names $test_names \
  -region top:[expr {$notch_x - $test_span}]-$notch_x
set_io_pin_constraint -pin_names $north_names \
  -region top:0-[expr {$notch_x - $test_span}]
set_io_pin_constraint -pin_names [get_port_names $pins_west] \
  -region left:$partition_top-$die_height
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

swap_scan_flops $scan_enable
global_connect

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Transport stages stand in the channel right above their partitions.
set channel_bottom [expr {$partition_top + $partition_halo}]
set channel_top    [expr {$partition_top + $channel_height}]
foreach item $slots {
  lassign $item channel inst
  set x [expr {$partition_channel / 2.0 + $channel * $pitch}]
  add_region transport$channel \
    [list $x $channel_bottom [expr {$x + $partition_width}] $channel_top] \
    [string map [list * $channel] $transport_cells].*
}

# The crossbar stands above the channel, centred on the partition row, in a
# box of its own cell area at the region density.
set crossbar_area 0.0
foreach inst [$block getInsts] {
  if {[string match $crossbar_cells [$inst getName]]} {
    set master [$inst getMaster]
    set crossbar_area [expr {$crossbar_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set crossbar_width [expr {$crossbar_area / $region_density / $crossbar_height}]
set crossbar_x     [expr {$die_width / 2.0 - $crossbar_width / 2.0}]
add_region crossbar \
  [list $crossbar_x $channel_top [expr {$crossbar_x + $crossbar_width}] \
        [expr {$channel_top + $crossbar_height}]] $crossbar_cells
join_transport_chains $partitions $transport_cells
join_transport_fanin $transport_groups

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

check_macros_legal
check_supplies_connected 1
report_design_area

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
