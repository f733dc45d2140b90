# ============================================================================
# writes_carry_stuck.sed : WRITES[5] upper half never steps
# ============================================================================
# file: rtl/ssu_regs.sv
# run: +test=workload +seed=1 +carries
# expect: ERROR register 0094 reads 0000[0-9a-f]{4}, expected 0001[0-9a-f]{4}

s/if (count_event\[k\] && low_full\[k\]) begin/if (count_event[k] \&\& low_full[k] \&\& k != 17) begin/
