# ============================================================================
# ssu_channel.toml : partition sign-off configuration
# ============================================================================

include = "signoff/ssu_channel.limits.toml"
design  = "designs/ssu_channel.json"

[files]
synth = "build/ssu_channel/synth/ssu_channel.v"
def   = "build/ssu_channel/final/ssu_channel.def"
gds   = "build/ssu_channel/final/ssu_channel.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ssu_channel.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ssu_channel.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["eg_cmd[26]", "eg_cmd[27]", "eg_cmd[28]", "eg_cmd[29]", "eg_cmd[30]",
          "eg_cmd[31]", "eg_cmd[32]", "eg_cmd[33]", "eg_cmd[34]", "eg_cmd[35]",
          "eg_cmd[36]", "eg_cmd[37]", "eg_cmd[38]", "eg_cmd[39]"]
reason = "the reserved command bits are driven low (Tickhill-SSU Ports and Registers, section 3.2)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps the flip-flops for scan cells and stitches both chains, while the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived in constraints/ssu_channel.sdc from the top-level paths of the
# worst placed instance; times in ns.

[[timing.port]]
name     = ["in_*", "rst_n", "cfg_starve_limit"]
modes    = ["func"]
input_ns = [0.0, 0.30]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = ["eg_ready", "eg_pre"]
modes    = ["func"]
input_ns = [-0.04, 0.60]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = ["free_*"]
modes     = ["func"]
output_ns = [-0.04, 0.30]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["eg_valid", "eg_data", "eg_mask", "eg_cmd"]
modes     = ["func"]
output_ns = [-0.01, 0.60]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = ["test_mode", "scan_en", "scan_in", "scan_out"]
modes      = ["func", "shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10
