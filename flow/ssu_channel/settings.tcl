# ============================================================================
# settings.tcl : ssu_channel partition layout settings
# ============================================================================

set design        ssu_channel
set design_dir    $root/build/ssu_channel

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlist       $design_dir/synth/ssu_channel.v
set sdc_file      $root/constraints/ssu_channel.sdc
set macro_lefs    [list $kit_dir/lef/fakeregfile_128x64.lef]
set macro_libs    [list $kit_lib_dir/fakeregfile_128x64.lib]
if {[info exists ::env(NETLIST)]} { set netlist  $::env(NETLIST) }
if {[info exists ::env(SDC)]}     { set sdc_file $::env(SDC) }

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The width keeps the partition pitch on the M3 and M5 tracks of the top
# (a multiple of 0.432 um). The height gives 53% after halos for the
# 4,389 um2 of cells of the first synthesis with its scan flops. Placement
# may add up to nine points in buffers and sizing.
set die_width         79.920
set die_height        120.150
set core_margin_y     1.080
set util_target       53.0
set util_tolerance    3.0
set util_placed_max   62.0

set macro_halo        2.160
set macro_east        {*data*}
set macro_west        {*meta*}
set macro_orients     [list $macro_east R0 $macro_west MY]
set macro_pin_face    1

set tap_distance      30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins_north   {in_* free_* cfg_starve_limit* clk rst_n test_mode scan_en scan_in* scan_out*}
set pins_south   {eg_*}
set pins_west    {}
set pins_east    {}
set pin_layers_v {M3 M5}
set pin_layers_h {M4}
set south_pitch  0.216
set pin_length   0.432
set pin_order_file $design_dir/floorplan/pin_order.txt

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn_rail_width   0.018
set pdn_m5_width     0.120
set pdn_m5_spacing   0.072
set pdn_m5_pitch     5.400
set pdn_m5_offset    0.300
set pdn_m6_width     0.288
set pdn_m6_spacing   0.096
set pdn_m6_pitch     5.400
set pdn_m6_offset    0.513
set pdn_pin_layer    M6

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers  M2-M6
set clock_layers   M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_domains {0 clk 1 clk}
set scan_chains        [expr {[llength $scan_chain_domains] / 2}]
set scan_enable        scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set sync_first_stage   {*sync.stage1*}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density    0.62
set vt_dont_use      {*_ASAP7_75t_SL}
set slvt_max_pct     35.0
set signoff_corner   SS
