# ============================================================================
# settings.tcl : ssu_top layout settings
# ============================================================================

set design        ssu_top
set design_dir    $root/build/ssu_top
set partition_dir $root/build/ssu_channel/views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlist       $design_dir/synth/ssu_top.v
set sdc_file      $root/constraints/ssu_top.sdc
set macro_lefs    [list $kit_dir/lef/fakeregfile_128x64.lef $partition_dir/ssu_channel.lef]
set macro_libs    [list $kit_lib_dir/fakeregfile_128x64.lib $partition_dir/ssu_channel_slow.lib]
if {[info exists ::env(NETLIST)]} { set netlist  $::env(NETLIST) }
if {[info exists ::env(SDC)]}     { set sdc_file $::env(SDC) }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Scenes from the clock tree on, each with the kit's corner and the
# partition's timing view of that corner
set corner_scenes     {ss SS ff FF}
set partition_views   [dict create ss $partition_dir/ssu_channel_slow.lib \
                                   ff $partition_dir/ssu_channel_fast.lib]
set corner_macro_libs [dict map {scene view} $partition_views {
  list $kit_lib_dir/fakeregfile_128x64.lib $view
}]

# The FF libraries lack a few XOR and XNOR timing groups that the SS ones
# have, and the timer would warn of each such cell.
proc read_corner_views {} {
  global corner_scenes corner_macro_libs
  suppress_message STA 1122
  define_corners {*}[dict keys $corner_scenes]
  dict for {scene corner} $corner_scenes {
    kit_read_libs $corner [dict get $corner_macro_libs $scene] $scene
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die width is eight partition pitches, each a partition and one
# channel, with half a channel at either end. Its height stacks the south
# band, the partitions, the channel above them and the northeast notch,
# which is kept for the test and repair controller and holds no shape on
# any layer.
set partitions        u_chan*
set partition_channel 9.792
set band_height       4.050
set channel_height    24.570
set notch_width       240.000
set notch_height      116.100
set partition_halo    0.540

# Utilization of the top counts its own cells over the core less the
# partitions, their halos and the notch.
set util_target       8.0
set util_tolerance    4.0
set util_placed_max   16.0
set macro_halo        $partition_halo
set macro_orients     [list $partitions R0]
set macro_pin_face    0

set tap_distance      30

# Regions, each a pattern of instance names and the share of its box that
# cells may fill
set transport_cells   u_transport*
set transport_groups  transport*
set test_mux_cells    {*_bypass.u_select *_bypass.u_inv}
set crossbar_cells    u_xbar.*
set crossbar_height   32.400
set region_density    0.30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins_north      {ing* clk rst_n test_mode scan_en scan_in* scan_out*}
set pins_south      {eg*}
set pins_west       {reg_*}
set pins_east       {}
set test_pins       {test_mode scan_en scan_in* scan_out*}
set test_span       60.000
set clock_pin       clk
set clock_pin_layer M5
set pin_layers_v    {M3 M5}
set pin_layers_h    {M4 M6}
set pin_length      0.432

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Offsets place the centre of the first strap, which is VSS.
set pdn_rail_width   0.018

# The M5 pitch is 12 2/3 egress pin pitches (0.432 um), so the straps step
# through the three positions that the partition pitch gives the egress
# columns, and the spacing puts VDD on the same three. Every third strap of
# each net under a partition then stands in a gap between M5 columns, with
# its via pads clear of the M3 columns. The offset selects that gap.
set pdn_m5_width     0.120
set pdn_m5_spacing   0.168
set pdn_m5_pitch     5.472
set pdn_m5_offset    0.358

set pdn_m6_width     0.288
set pdn_m6_spacing   0.096
set pdn_m6_pitch     5.400
set pdn_m6_offset    0.513
set pdn_m7_width     0.544
set pdn_m7_spacing   0.544
set pdn_m7_pitch     10.800
set pdn_m7_offset    2.000

# M8 and M9 carry no signals. Their straps are as wide as the rules allow,
# 10 um apart for each net, VDD 5 um after VSS. The supply bumps sit on
# same-net crossings of these straps (signoff/ssu_top.toml, [power]).
set pdn_m8_width     2.000
set pdn_m8_spacing   3.000
set pdn_m8_pitch     10.000
set pdn_m8_offset    4.000
set pdn_m9_width     2.000
set pdn_m9_spacing   3.000
set pdn_m9_pitch     10.000
set pdn_m9_offset    4.000

# The grid keeps one row clear below a partition instead of the placement
# halo's two, so that the band's M5 straps reach the VDD rail at the halo.
set pdn_band_halo    0.270

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Sizes and threshold voltages that the delay buffers ahead of the
# partitions' clk pins may take, in steps of a few ps
set clock_delay_masters {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach vt {R L SL} {
    lappend clock_delay_masters BUFx${size}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 15 belong to the partitions. The top stitches its own.
set scan_chain_domains {16 clk 17 clk 18 clk 19 reg_clk}
set scan_enable        scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set sync_first_stage   {*sync.stage1*}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density    0.60

# SLVT stays open to repair here, because the crossbar loop needs it. The
# share is checked against the specification's 35% after repair.
set vt_dont_use      {}
set slvt_max_pct     35.0
set signoff_corner   SS
