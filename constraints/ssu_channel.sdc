# ============================================================================
# ssu_channel.sdc : channel partition constraints
# ============================================================================

# Mode from sign-off, else from SSU_SDC_MODE. flow is func with scan_en and
# test_mode left free, so that placement also repairs shift paths. views is
# func without port drivers, for writing the partition's timing views.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SSU_SDC_MODE)]} {
  set mode $::env(SSU_SDC_MODE)
}
if {$mode ni {func shift flow views}} {
  error "ssu_channel.sdc: unknown mode '$mode'"
}

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set clock_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low.
if {$mode in {func views}} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift mode holds the scan enable and test mode high.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it is derated twice as far.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each budget is the time outside the partition, counted from the mean clock
# arrival at its registers, for the worst of the eight placed instances. Setup
# figures are at SS, with up to 60 ps between a top register's clock and the
# partition's mean:
#
#   Ports               Outside path                                   Max   Min
#   in_*, rst_n,        transport stage register beside the partition,  300     0
#   cfg_starve_limit    clock to output 115, 30 um and a buffer 65,
#                       clock 60 (240, margin 60)
#   eg_ready, eg_pre    die pin 470, south band buffer at 10 fF 62,     600   -40
#                       10 um drop 5, clock 60
#   free_*              30 um and a buffer 65, transport register       300   -40
#                       setup 10, clock 60 (135, margin 165)
#   eg_valid, eg_data,  clock 60, band buffer and drop 67, die pin      600   -10
#   eg_mask, eg_cmd     470
#   test and scan pins  50% of the period in func, 40% in shift         50%     0
#
# The transport stage stands beside every partition, so partitions 0 and 7,
# 340 um from the crossbar, see the same boundary paths as the others. The
# 60 ps margin of the element inputs covers another 80 um of route, at 75 ps
# per 100 um with strong repeaters at SS.
#
# Hold figures are at FF, with 30 ps between the clocks. An input gets its
# earliest outside arrival less 30 (0 where that is positive), an output the
# capture register's hold plus 30 less its shortest outside path. The egress
# inputs get 30 ps more. The top times them against this partition's timing
# view, whose clock path shares no pessimism credit with the die pin's
# reference register, and asked for up to six hold buffers on each, which
# took the ready and precharge paths 30 ps over their setup budget at SS.
# The partition pads them instead, on its own clock tree, where the
# internal paths have over 100 ps to spare.
#
# In shift mode the die pins have 30% of the 10000 ps period outside, and the
# top's path to a partition pin added 44 to 548 ps in the first flat run, so
# every partition port gets 40%. The hold budgets are those of func mode,
# since the paths and clocks are the same. In func mode the chain ends of partitions 0
# and 1 lie about 450 um from the test pins (548 ps in the same run), and the
# chains carry no data, so the test pins get half the period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set test_budget [expr {0.4 * $clock_period}]
} else {
  set test_budget [expr {0.5 * $clock_period}]
}

set element_inputs [get_ports {in_valid in_bank[*] in_row[*] in_col[*] in_slot[*] in_be[*] in_data[*]
                                rst_n cfg_starve_limit[*]}]
set egress_inputs  [get_ports {eg_ready eg_pre[*]}]
set free_outputs   [get_ports {free_valid free_bank[*]}]
set egress_outputs [get_ports {eg_valid eg_data[*] eg_mask[*] eg_cmd[*]}]

if {$mode eq "shift"} {
  set functional_inputs  [concat $element_inputs $egress_inputs]
  set functional_outputs [concat $free_outputs $egress_outputs]
  set_input_delay  {*}$outside -max $test_budget $functional_inputs
  set_output_delay {*}$outside -max $test_budget $functional_outputs
  set_input_delay  {*}$outside -min 0 $element_inputs
  set_input_delay  {*}$outside -min -40 $egress_inputs
  set_output_delay {*}$outside -min -40 $free_outputs
  set_output_delay {*}$outside -min -10 $egress_outputs
} else {
  # Element, reset and configuration from the transport stage
  set_input_delay {*}$outside -max 300 $element_inputs
  set_input_delay {*}$outside -min 0 $element_inputs

  # Ready and precharge notice through the south band
  set_input_delay {*}$outside -max 600 $egress_inputs
  set_input_delay {*}$outside -min -40 $egress_inputs

  # Free return to the transport stage
  set_output_delay {*}$outside -max 300 $free_outputs
  set_output_delay {*}$outside -min -40 $free_outputs

  # Egress through the south band
  set_output_delay {*}$outside -max 600 $egress_outputs
  set_output_delay {*}$outside -min -10 $egress_outputs
}

# Test pins and scan chains
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
