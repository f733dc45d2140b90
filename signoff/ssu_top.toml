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

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain in ssu_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins act directly and the tester holds them steady while the chains shift"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The locked limits give test ports a budget in shift mode only. The same
# 30% holds for them in func mode, where the scan chains are still timed.
[[timing.port]]
name       = ["test_mode", "scan_en", "scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10
