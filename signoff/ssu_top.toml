# ============================================================================
# ssu_top.toml : subsystem top sign-off configuration
# ============================================================================

include = "signoff/ssu_top.limits.toml"
design  = "designs/ssu_top.json"

[files]
synth = "build/ssu_top/synth/ssu_top.v"
def   = "build/ssu_top/final/ssu_top.def"
gds   = "build/ssu_top/final/ssu_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ssu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ssu_top.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "ssu_channel"
lef  = "build/ssu_channel/views/ssu_channel.lef"
gds  = "build/ssu_channel/final/ssu_channel.gds"
lib  = { slow = "build/ssu_channel/views/ssu_channel_slow.lib", typical = "build/ssu_channel/views/ssu_channel_typical.lib", fast = "build/ssu_channel/views/ssu_channel_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flip-flops for scan cells and stitches chains 16 to 19, while the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]",
          "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "Tickhill-SSU Ports and Registers ignores reg_addr[1:0] (section 4.1), and no register of section 4.4 has a writable bit above 15"

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.request_line", "u_reg_cdc.acknowledge_line", "u_reg_cdc.main_alive"]
reason = "four-phase request and acknowledge of the register front end, and the clk domain's reset status, each through a two-flop ssu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cdc.held_write", "u_reg_cdc.held_addr", "u_reg_cdc.held_wdata", "u_reg_cdc.read_hold"]
reason = "held until the handshake ends, loaded on the clk side by the synchronized request and on the reg_clk side by the synchronized acknowledge"

# Mode shift only shifts the chains and is not searched for crossings, so
# the reset bypass of test mode needs no entry there.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain in ssu_reset"


# ----------------------------------------------------------------------------
# Counter carries
# ----------------------------------------------------------------------------

# The twelve bench runs leave out the phases that take each 32-bit event
# counter of Tickhill-SSU Ports and Registers past 65,535: they need about
# 262,000 cycles a port, which would double the runs that gatesim and the
# mutants repeat. These three runs of the same bench add them (+carries):
# WRITES in the workload run, OVERFLOW in the stall run, and ACCEPTED and
# DROPPED in the bad-address run.
[[extra_bench]]
top      = "ssu_tb"
files    = ["tb/ssu_ref_model.sv", "tb/ssu_tb.sv"]
plusargs = ["+test=workload +seed=1 +carries", "+test=stall +seed=1 +carries",
            "+test=badaddr +seed=1 +carries"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The locked limits give test ports a budget in shift mode only. The same
# 30% holds for the test enables in func mode. The chain ports carry no data
# outside shift mode, so there they get 5% of the period outside.
[[timing.port]]
name       = ["test_mode", "scan_en"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 5.0]
output_pct = [0.0, 5.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# Each rail is fed from base-die bumps on a 50 um grid, one point a bump,
# with VSS half a pitch from VDD in x and in y. Every point sits on a
# crossing of its own net's M8 and M9 straps, which flow/ssu_top/settings.tcl
# puts every 10 um for each net, VSS centred at 4 um and VDD at 9 um from the
# origin. The grids start at 9 um for VDD and 34 um for VSS, and every grid
# point on the die outside the notch is a bump: 75 for VDD, 60 for VSS.

[power]
# The carry runs of the extra bench also name the workload: power comes from
# the bench's own workload run, uniform traffic at full rate.
workload = "test=workload,seed=1"
sources.VDD = [
  ["M9", 9.0, 9.0], ["M9", 59.0, 9.0], ["M9", 109.0, 9.0], ["M9", 159.0, 9.0], ["M9", 209.0, 9.0],
  ["M9", 259.0, 9.0], ["M9", 309.0, 9.0], ["M9", 359.0, 9.0], ["M9", 409.0, 9.0], ["M9", 459.0, 9.0],
  ["M9", 509.0, 9.0], ["M9", 559.0, 9.0], ["M9", 609.0, 9.0], ["M9", 659.0, 9.0], ["M9", 709.0, 9.0],
  ["M9", 9.0, 59.0], ["M9", 59.0, 59.0], ["M9", 109.0, 59.0], ["M9", 159.0, 59.0], ["M9", 209.0, 59.0],
  ["M9", 259.0, 59.0], ["M9", 309.0, 59.0], ["M9", 359.0, 59.0], ["M9", 409.0, 59.0], ["M9", 459.0, 59.0],
  ["M9", 509.0, 59.0], ["M9", 559.0, 59.0], ["M9", 609.0, 59.0], ["M9", 659.0, 59.0], ["M9", 709.0, 59.0],
  ["M9", 9.0, 109.0], ["M9", 59.0, 109.0], ["M9", 109.0, 109.0], ["M9", 159.0, 109.0], ["M9", 209.0, 109.0],
  ["M9", 259.0, 109.0], ["M9", 309.0, 109.0], ["M9", 359.0, 109.0], ["M9", 409.0, 109.0], ["M9", 459.0, 109.0],
  ["M9", 509.0, 109.0], ["M9", 559.0, 109.0], ["M9", 609.0, 109.0], ["M9", 659.0, 109.0], ["M9", 709.0, 109.0],
  ["M9", 9.0, 159.0], ["M9", 59.0, 159.0], ["M9", 109.0, 159.0], ["M9", 159.0, 159.0], ["M9", 209.0, 159.0],
  ["M9", 259.0, 159.0], ["M9", 309.0, 159.0], ["M9", 359.0, 159.0], ["M9", 409.0, 159.0], ["M9", 459.0, 159.0],
  ["M9", 9.0, 209.0], ["M9", 59.0, 209.0], ["M9", 109.0, 209.0], ["M9", 159.0, 209.0], ["M9", 209.0, 209.0],
  ["M9", 259.0, 209.0], ["M9", 309.0, 209.0], ["M9", 359.0, 209.0], ["M9", 409.0, 209.0], ["M9", 459.0, 209.0],
  ["M9", 9.0, 259.0], ["M9", 59.0, 259.0], ["M9", 109.0, 259.0], ["M9", 159.0, 259.0], ["M9", 209.0, 259.0],
  ["M9", 259.0, 259.0], ["M9", 309.0, 259.0], ["M9", 359.0, 259.0], ["M9", 409.0, 259.0], ["M9", 459.0, 259.0],
]
sources.VSS = [
  ["M9", 34.0, 34.0], ["M9", 84.0, 34.0], ["M9", 134.0, 34.0], ["M9", 184.0, 34.0], ["M9", 234.0, 34.0],
  ["M9", 284.0, 34.0], ["M9", 334.0, 34.0], ["M9", 384.0, 34.0], ["M9", 434.0, 34.0], ["M9", 484.0, 34.0],
  ["M9", 534.0, 34.0], ["M9", 584.0, 34.0], ["M9", 634.0, 34.0], ["M9", 684.0, 34.0], ["M9", 34.0, 84.0],
  ["M9", 84.0, 84.0], ["M9", 134.0, 84.0], ["M9", 184.0, 84.0], ["M9", 234.0, 84.0], ["M9", 284.0, 84.0],
  ["M9", 334.0, 84.0], ["M9", 384.0, 84.0], ["M9", 434.0, 84.0], ["M9", 484.0, 84.0], ["M9", 534.0, 84.0],
  ["M9", 584.0, 84.0], ["M9", 634.0, 84.0], ["M9", 684.0, 84.0], ["M9", 34.0, 134.0], ["M9", 84.0, 134.0],
  ["M9", 134.0, 134.0], ["M9", 184.0, 134.0], ["M9", 234.0, 134.0], ["M9", 284.0, 134.0], ["M9", 334.0, 134.0],
  ["M9", 384.0, 134.0], ["M9", 434.0, 134.0], ["M9", 484.0, 134.0], ["M9", 534.0, 134.0], ["M9", 584.0, 134.0],
  ["M9", 634.0, 134.0], ["M9", 684.0, 134.0], ["M9", 34.0, 184.0], ["M9", 84.0, 184.0], ["M9", 134.0, 184.0],
  ["M9", 184.0, 184.0], ["M9", 234.0, 184.0], ["M9", 284.0, 184.0], ["M9", 334.0, 184.0], ["M9", 384.0, 184.0],
  ["M9", 434.0, 184.0], ["M9", 34.0, 234.0], ["M9", 84.0, 234.0], ["M9", 134.0, 234.0], ["M9", 184.0, 234.0],
  ["M9", 234.0, 234.0], ["M9", 284.0, 234.0], ["M9", 334.0, 234.0], ["M9", 384.0, 234.0], ["M9", 434.0, 234.0],
]
