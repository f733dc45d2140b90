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

# Each rail is fed from base-die bumps on a 50 um grid, one point a bump on
# the M9 strap under it, VDD and VSS bumps offset by about half a pitch. The
# points follow the straps of flow/ssu_top/settings.tcl (M9 and M8 every
# 25 um, VDD 8.2 um and VSS 5.0 um from the origin) and leave out the notch.

[power]
sources.VDD = [
  ["M9", 8.2, 33.2], ["M9", 58.2, 33.2], ["M9", 108.2, 33.2], ["M9", 158.2, 33.2], ["M9", 208.2, 33.2],
  ["M9", 258.2, 33.2], ["M9", 308.2, 33.2], ["M9", 358.2, 33.2], ["M9", 408.2, 33.2], ["M9", 458.2, 33.2],
  ["M9", 508.2, 33.2], ["M9", 558.2, 33.2], ["M9", 608.2, 33.2], ["M9", 658.2, 33.2], ["M9", 708.2, 33.2],
  ["M9", 8.2, 83.2], ["M9", 58.2, 83.2], ["M9", 108.2, 83.2], ["M9", 158.2, 83.2], ["M9", 208.2, 83.2],
  ["M9", 258.2, 83.2], ["M9", 308.2, 83.2], ["M9", 358.2, 83.2], ["M9", 408.2, 83.2], ["M9", 458.2, 83.2],
  ["M9", 508.2, 83.2], ["M9", 558.2, 83.2], ["M9", 608.2, 83.2], ["M9", 658.2, 83.2], ["M9", 708.2, 83.2],
  ["M9", 8.2, 133.2], ["M9", 58.2, 133.2], ["M9", 108.2, 133.2], ["M9", 158.2, 133.2], ["M9", 208.2, 133.2],
  ["M9", 258.2, 133.2], ["M9", 308.2, 133.2], ["M9", 358.2, 133.2], ["M9", 408.2, 133.2], ["M9", 458.2, 133.2],
  ["M9", 508.2, 133.2], ["M9", 558.2, 133.2], ["M9", 608.2, 133.2], ["M9", 658.2, 133.2], ["M9", 708.2, 133.2],
  ["M9", 8.2, 183.2], ["M9", 58.2, 183.2], ["M9", 108.2, 183.2], ["M9", 158.2, 183.2], ["M9", 208.2, 183.2],
  ["M9", 258.2, 183.2], ["M9", 308.2, 183.2], ["M9", 358.2, 183.2], ["M9", 408.2, 183.2], ["M9", 458.2, 183.2],
  ["M9", 8.2, 233.2], ["M9", 58.2, 233.2], ["M9", 108.2, 233.2], ["M9", 158.2, 233.2], ["M9", 208.2, 233.2],
  ["M9", 258.2, 233.2], ["M9", 308.2, 233.2], ["M9", 358.2, 233.2], ["M9", 408.2, 233.2], ["M9", 458.2, 233.2],
]
sources.VSS = [
  ["M9", 30.0, 55.0], ["M9", 80.0, 55.0], ["M9", 130.0, 55.0], ["M9", 180.0, 55.0], ["M9", 230.0, 55.0],
  ["M9", 280.0, 55.0], ["M9", 330.0, 55.0], ["M9", 380.0, 55.0], ["M9", 430.0, 55.0], ["M9", 480.0, 55.0],
  ["M9", 530.0, 55.0], ["M9", 580.0, 55.0], ["M9", 630.0, 55.0], ["M9", 680.0, 55.0], ["M9", 30.0, 105.0],
  ["M9", 80.0, 105.0], ["M9", 130.0, 105.0], ["M9", 180.0, 105.0], ["M9", 230.0, 105.0], ["M9", 280.0, 105.0],
  ["M9", 330.0, 105.0], ["M9", 380.0, 105.0], ["M9", 430.0, 105.0], ["M9", 480.0, 105.0], ["M9", 530.0, 105.0],
  ["M9", 580.0, 105.0], ["M9", 630.0, 105.0], ["M9", 680.0, 105.0], ["M9", 30.0, 155.0], ["M9", 80.0, 155.0],
  ["M9", 130.0, 155.0], ["M9", 180.0, 155.0], ["M9", 230.0, 155.0], ["M9", 280.0, 155.0], ["M9", 330.0, 155.0],
  ["M9", 380.0, 155.0], ["M9", 430.0, 155.0], ["M9", 30.0, 205.0], ["M9", 80.0, 205.0],
  ["M9", 130.0, 205.0], ["M9", 180.0, 205.0], ["M9", 230.0, 205.0], ["M9", 280.0, 205.0], ["M9", 330.0, 205.0],
  ["M9", 380.0, 205.0], ["M9", 430.0, 205.0], ["M9", 30.0, 255.0], ["M9", 80.0, 255.0],
  ["M9", 130.0, 255.0], ["M9", 180.0, 255.0], ["M9", 230.0, 255.0], ["M9", 280.0, 255.0], ["M9", 330.0, 255.0],
  ["M9", 380.0, 255.0], ["M9", 430.0, 255.0],
]
