# ============================================================================
# partition_reset_direct.sed : partition reset taken straight from its pin
# ============================================================================
# file: rtl/ssu_channel.sv
# run: +test=resets +seed=1
# expect: ERROR egress 0: valid dropped before the transfer

s/\.test_mode  (test_mode),/.test_mode  (1'b1),/
