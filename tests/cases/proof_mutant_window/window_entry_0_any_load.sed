# ============================================================================
# window_entry_0_any_load.sed : entry 0 gate enable without load_entry
# ============================================================================
# file: rtl/ssu_window.sv

s/^module ssu_window #(/module ssu_window_mutant #(/
s/(load_valid && load_entry\[k\])/(load_valid \&\& (k == 0 || load_entry[k]))/
