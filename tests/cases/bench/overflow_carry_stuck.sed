# ============================================================================
# overflow_carry_stuck.sed : OVERFLOW[2] upper half never steps
# ============================================================================
# file: rtl/ssu_regs.sv
# run: +test=stall +seed=1 +carries
# expect: ERROR register 0068 reads 00000040, expected 00010040

s/if (count_event\[k\] && low_full\[k\]) begin/if (count_event[k] \&\& low_full[k] \&\& k != 10) begin/
