# HOLD ON ROUTED WIRES
# Routing takes a few ps of the hold margin that repair left at global
# route, and flat timing at the top reads hold inside a block 4 to 6 ps
# worse than the block alone. Repair on extracted wires restores both
# margins.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
