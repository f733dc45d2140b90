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
