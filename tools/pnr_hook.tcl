# ============================================================================
# pnr_hook.tcl : laypnr settings sourced by every layout stage
# ============================================================================

# Timing, repairs and reports aim at sign-off's reading, crosstalk included.
# The setting is kept in the .odb, so later stages and the views inherit it.
set_signoff_aim

# Setup repair goes on with the ends that it can close when a few paths stay
# out of reach. Without it, one hopeless path at the top stopped the repair
# of all others early.
set_opt_config -close_reachable 1

# Hold repair pads every end within reach of the margin unless told to keep
# nothing in hand there. With the padding, 4 to 19 failing ends took 3,600 to
# 6,300 hold buffers in one round at the top.
set ::hold_repair_options {-hold_missed_only}
