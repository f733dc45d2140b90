# ============================================================================
# pnr_routed_repair.tcl : laypnr repair on extracted routed wires
# ============================================================================

# Mends the few ends that miss the hold margin once the wires are extracted,
# routes them again and keeps a round only where it gains.
repair_routed_timing -hold_margin $::hold_margin -hold_args $::hold_repair_options \
  -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules]
