# REPAIR ON EXTRACTED WIRES
# Routing takes a few ps of the margins that repair left at global route,
# and repair on extracted wires restores them.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
