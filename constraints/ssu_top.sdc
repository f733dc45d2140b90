# ============================================================================
# ssu_top.sdc : subsystem top constraints
# ============================================================================

# Mode from sign-off, else from SSU_SDC_MODE. flow is func with scan_en and
# test_mode left free, so that placement also repairs shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SSU_SDC_MODE)]} {
  set mode $::env(SSU_SDC_MODE)
}
if {$mode ni {func shift flow}} {
  error "ssu_top.sdc: unknown mode '$mode'"
}

set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period     [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
set reg_clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in a synchronizer
# or in held address and data that a synchronized request qualifies, so each
# is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The other way, the acknowledge and the clk domain's reset status enter
# synchronizers, and the read data is held until the acknowledge has been
# synchronized. These paths are bounded the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low.
if {$mode eq "func"} {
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

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and enters through a two-flop
# synchronizer, or acts directly through the test bypass in test mode. It is
# bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n likewise, into the reg_clk domain, bounded to one reg_clk period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The input delays only give the reset paths a start for the timer, whose
# setup check reports them unconstrained otherwise. The bounds above govern.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Reserved egress bits
# ----------------------------------------------------------------------------

# The reserved command bits are tied low inside the partition, whose timing
# view therefore has no arcs to them. Holding them at 0 keeps them out of the
# unconstrained endpoints.
set reserved_bits {}
foreach channel {0 1 2 3 4 5 6 7} {
  for {set bit 26} {$bit < 40} {incr bit} {
    lappend reserved_bits eg${channel}_cmd[$bit]
  }
}
set_case_analysis 0 [get_ports $reserved_bits]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

set ingress_inputs  {}
set ingress_outputs {}
foreach port {0 1 2 3} {
  lappend ingress_inputs ing${port}_valid ing${port}_addr[*] ing${port}_data[*] ing${port}_be[*]
  lappend ingress_outputs ing${port}_credit
}
set ingress_inputs  [get_ports $ingress_inputs]
set ingress_outputs [get_ports $ingress_outputs]

set egress_inputs  {}
set egress_outputs {}
foreach channel {0 1 2 3 4 5 6 7} {
  lappend egress_inputs eg${channel}_ready eg${channel}_pre[*]
  lappend egress_outputs eg${channel}_valid eg${channel}_data[*] eg${channel}_mask[*] eg${channel}_cmd[*]
}
set egress_inputs  [get_ports $egress_inputs]
set egress_outputs [get_ports $egress_outputs]

if {$mode eq "shift"} {
  set ingress_budget [expr {0.3 * $clk_period}]
  set egress_budget  [expr {0.3 * $clk_period}]
} else {
  set ingress_budget 590
  set egress_budget  470
}

# Ingress credit links
set_input_delay  {*}$clk_outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$clk_outside -min 0 $ingress_inputs
set_output_delay {*}$clk_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$clk_outside -min 0 $ingress_outputs

# Egress ports
set_input_delay  {*}$clk_outside -max $egress_budget $egress_inputs
set_input_delay  {*}$clk_outside -min 0 $egress_inputs
set_output_delay {*}$clk_outside -max $egress_budget $egress_outputs
set_output_delay {*}$clk_outside -min 0 $egress_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_clk_outside -max 4000 $register_inputs
set_input_delay  {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# Test pins and scan chains. Chain 19 holds the reg_clk registers. The chains
# carry data only in shift mode, so in the other modes their ports get 5% of
# the period outside. With a tenth, the chain ends of partitions 0 and 1,
# about 450 um from the test pins, missed by 31 ps once those partitions'
# clocks were delayed to the top's registers.
if {$mode eq "shift"} {
  set clk_test_budget     [expr {0.3 * $clk_period}]
  set reg_clk_test_budget [expr {0.3 * $reg_clk_period}]
  set chain_budget        $clk_test_budget
  set reg_chain_budget    $reg_clk_test_budget
} else {
  set clk_test_budget     [expr {0.3 * $clk_period}]
  set reg_clk_test_budget [expr {0.3 * $reg_clk_period}]
  set chain_budget        [expr {0.05 * $clk_period}]
  set reg_chain_budget    [expr {0.05 * $reg_clk_period}]
}

set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_inputs scan_in[$chain]
  lappend clk_scan_outputs scan_out[$chain]
}
set clk_scan_inputs   [get_ports $clk_scan_inputs]
set clk_scan_outputs  [get_ports $clk_scan_outputs]
set test_enables      [get_ports {test_mode scan_en}]

# The enables are timed against clk only. Their paths into the reg_clk
# registers are then clk to reg_clk crossings, bounded above. A reg_clk
# budget on them as well would put its 3 ns into the one-period bound.
set_input_delay  {*}$clk_outside -max $clk_test_budget $test_enables
set_input_delay  {*}$clk_outside -min 0 $test_enables

set_input_delay  {*}$clk_outside -max $chain_budget $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $chain_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set_input_delay  {*}$reg_clk_outside -max $reg_chain_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$reg_clk_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_clk_outside -max $reg_chain_budget [get_ports {scan_out[19]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[19]}]
