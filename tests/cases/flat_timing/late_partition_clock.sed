# ============================================================================
# late_partition_clock.sed : u_chan3's clock held late at its pin
# ============================================================================

# The buffer driving u_chan3/clk takes 150 ps, about three times its own
# delay at SS.
$a\
\
set late_clock_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_chan3/clk]] \\\
  -filter "direction == output"]\
set late_clock_cell [get_full_name [get_cells -of_objects $late_clock_driver]]\
set_assigned_delay -cell -from [get_pins $late_clock_cell/A] -to $late_clock_driver 150
