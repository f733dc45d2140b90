# ssu_top: the subsystem top with eight ssu_channel partitions.
# Limits of the specification. The register files stand only inside the
# partitions, so their 5 mW each is counted in the partition's own power.

kind = "block"
kit = "asap7"
cells = 32000                    # ceiling: twice the planned 16,000 of top logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0                 # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ingest_per_kcycle"   # FIGURE ingest_per_kcycle of the workload run
min = 3800

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 717.696 x 264.870 um box
max = 190096.2
