# ============================================================================
# window_entry_14.sed : mutant 20, entry 14 gate enable without load_valid
# ============================================================================
# file: rtl/ssu_window.sv

s/^module ssu_window #(/module ssu_window_mutant #(/
s/(load_valid && load_entry\[k\])/((k == 14 || load_valid) \&\& load_entry[k])/
