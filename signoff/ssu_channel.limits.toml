# ssu_channel: one channel partition, hardened once and placed eight times.
# Limits of the specification. Port budgets of the partition are derived by the
# project from the top-level paths and stand in its own configuration.

kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the planned 26,000

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 79.920 x 120.150 um
max = 9602.4
