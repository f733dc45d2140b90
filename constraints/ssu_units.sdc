# ============================================================================
# ssu_units.sdc : clocks of a top unit synthesized alone
# ============================================================================

# Clocks
foreach {name period} {clk 1176 reg_clk 10000} {
  if {[llength [get_ports -quiet $name]]} {
    create_clock -name $name -period $period [get_ports $name]
  }
}

# Crossings
# A unit that holds both clocks gets the top's bound on the handshake paths.
if {[llength [get_clocks -quiet {clk reg_clk}]] == 2} {
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
