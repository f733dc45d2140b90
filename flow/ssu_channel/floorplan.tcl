# ============================================================================
# floorplan.tcl : ssu_channel outline, macros, grid, pins, scan cells
# ============================================================================

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common/kit.tcl
source $root/flow/common/scan.tcl
source $root/flow/common/stage.tcl
source $root/flow/ssu_channel/settings.tcl

set out_dir $design_dir/floorplan
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

kit_read_lefs $macro_lefs
kit_read_libs $signoff_corner $macro_libs
read_verilog $netlist
link_design $design
read_sdc_checked $sdc_file
kit_set_wire_rc
set_dont_use [concat $kit_dont_use $vt_dont_use]
source_flow_hook

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
kit_make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Every pin of the register file lies on the west edge of its R0 outline.
# Those on the east side stay R0 and the one on the west side is mirrored
# (MY), so all pin faces look into the logic.
set east_macros [find_block_instances $macro_east]
set west_macros [find_block_instances $macro_west]
if {[llength $east_macros] != 2 || [llength $west_macros] != 1} {
  error "floorplan: expected two register files matching $macro_east and one matching $macro_west"
}

# Origins stay on a 2.16 um grid, common to the 0.27 um rows and the
# 0.048 um M4 tracks, so that the register files' M4 pins lie on tracks.
# The router finds no access to a pin between tracks.
set dbu        [[ord::get_db_block] getDefUnits]
set macro_grid 2.160
set column_height 0.0
foreach inst $east_macros {
  set column_height [expr {$column_height + double([[$inst getMaster] getHeight]) / $dbu}]
}
set y [expr {round(($die_height - $column_height) / 2.0 / $macro_grid) * $macro_grid}]
foreach inst $east_macros {
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $width}] $y] \
    -orientation [dict get $macro_orients $macro_east] -exact
  set y [expr {$y + $height}]
}

set inst   [lindex $west_macros 0]
set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set y      [expr {round(($die_height - $height) / 2.0 / $macro_grid) * $macro_grid}]
place_macro -macro_name [$inst getName] -location [list 0 $y] \
  -orientation [dict get $macro_orients $macro_west] -exact

foreach inst [concat $east_macros $west_macros] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

# The register files stand flush with the die edge, so no short row is left
# between a macro and the edge, where tapcell would place no tap.
tapcell -distance $tap_distance \
  -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width \
  -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width \
  -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register file supplies are M4 bars across the whole macro. Each macro
# draws 5 mW through them, which one core M5 strap fed with a drop just over
# the 1% share. The macro grid lays its own M5 straps at a fifth of the core
# pitch, and has no halo, so that the core straps reach the macro's edge.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch 1.080 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Egress pins keep one order and pitch on every copy, alternating M3 and M5,
# so that each drops straight to the die pin below it. Byte lanes run west
# to east with the mask bit ahead of its byte, and the command and handshake
# pins stand in the middle.
set lanes {}
for {set byte 0} {$byte < 32} {incr byte} {
  set lane [list "eg_mask\[$byte\]"]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lane "eg_data\[[expr {8 * $byte + $bit}]\]"
  }
  lappend lanes $lane
}
set control {eg_valid eg_ready}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend control "eg_pre\[$bit\]"
}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend control "eg_cmd\[$bit\]"
}
set south_order [concat {*}[lrange $lanes 0 15] $control {*}[lrange $lanes 16 31]]

set south_ports [lsort [get_port_names $pins_south]]
if {$south_ports ne [lsort $south_order]} {
  error "floorplan: egress pin order does not cover the ports $pins_south"
}

# The first pin sits on an M3 track, so every M3 pin does (12 tracks apart)
# and every M5 pin keeps the same offset from its track (9 tracks apart).
set span   [expr {([llength $south_order] - 1) * $south_pitch}]
set tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer [lindex $pin_layers_v 0]]] getGridX]
set track0 [lindex $tracks 0]
set step   [expr {[lindex $tracks 1] - $track0}]
set x0     [expr {($die_width - $span) / 2.0 * $dbu}]
set x0     [expr {double($track0 + round(($x0 - $track0) / $step) * $step) / $dbu}]
set index 0
foreach pin $south_order {
  set layer [lindex $pin_layers_v [expr {$index % 2}]]
  set width [layer_min_width $layer]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$x0 + $index * $south_pitch}] 0] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr index
}

# Each chain runs down the west half of its stripe and back up the east
# half, so its ports sit at the quarter points of the stripe.
set stripe [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list $scan_in_port $scan_out_port] quarter {0.25 0.75} {
    set x [expr {($chain + $quarter) * $stripe}]
    place_pin -pin_name "$port\[$chain\]" -layer M5 -location [list $x $die_height] \
      -pin_size [list [layer_min_width M5] $pin_length] -force_to_die_boundary
  }
}

set_io_pin_constraint -pin_names [get_port_names $pins_north] -region top:*
set_pin_length -hor_length $pin_length -ver_length $pin_length
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v

set out [open $pin_order_file w]
set index 0
foreach pin $south_order {
  set box [[[ord::get_db_block] findBTerm $pin] getBBox]
  puts $out [format "%-4d %-16s %s %9.3f" $index $pin \
    [lindex $pin_layers_v [expr {$index % 2}]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  incr index
}
close $out

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

swap_scan_flops $scan_enable
global_connect

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

check_macros_legal
check_supplies_connected 1
report_design_area

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
