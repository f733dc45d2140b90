# ============================================================================
# channel2_ready_unplaced.sed : eg2_ready left without a location
# ============================================================================
# expect: eg2_ready of channel 2 is missing or not placed

/^    - eg2_ready + NET /,/;$/ s/+ \(FIXED\|PLACED\) ( -\?[0-9]* -\?[0-9]* ) [A-Z]* ;/;/
