# ============================================================================
# ren_in_stuck_low.sed : macro read enable pin tied low
# ============================================================================
# file: rtl/ssu_regfile_128x64.sv

s/^module ssu_regfile_128x64 (/module ssu_regfile_128x64_mutant (/
s/\.ren_in    (read_enable)/.ren_in    (1'b0)/
