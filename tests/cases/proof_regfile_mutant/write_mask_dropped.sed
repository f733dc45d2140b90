# ============================================================================
# write_mask_dropped.sed : macro write mask pins tied low
# ============================================================================
# file: rtl/ssu_regfile_128x64.sv

s/^module ssu_regfile_128x64 (/module ssu_regfile_128x64_mutant (/
s/\.wmask_in  (write_mask)/.wmask_in  (64'd0)/
