# ============================================================================
# regfile_clock_arrival.tcl : register-file clock arrival and gate timing
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/kit.tcl
source $root/flow/common/stage.tcl
source $root/flow/ssu_channel/settings.tcl

set layout_dir $::env(LAYOUT_DIR)
set corner     $::env(CORNER)

# Routed layout at one corner
kit_read_corner_libs [list [string tolower $corner] $corner] $macro_libs
read_db $layout_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc_checked $sdc_file
read_spef $layout_dir/final/$design.spef

# Macro clock pins
set pins [get_pins -hierarchical *u_macro/*clk]
if {[llength $pins] != 6} {
  error "regfile_clock_arrival: [llength $pins] macro clock pins, expected 6"
}
set names [lsort [lmap pin $pins {get_full_name $pin}]]
puts [format "%-48s %8s %8s %8s" "Clock pin at $corner" early late slew]
foreach name $names {
  set pin [get_pins $name]
  puts [format "%-48s %8.1f %8.1f %8.1f" $name \
    [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]]
}

# Macro clock gate enables
set gates [get_cells -hierarchical *u_queue_ram*_gate.u_icg]
puts [format "\n%-48s %8s %8s" "Gate enable at $corner" setup hold]
foreach name [lsort [lmap gate $gates {get_full_name $gate}]] {
  set enable [get_pins $name/ENA]
  puts [format "%-48s %8.1f %8.1f" $name/ENA \
    [get_property $enable slack_max] \
    [get_property $enable slack_min]]
}
