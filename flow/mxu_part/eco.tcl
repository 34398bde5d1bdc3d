# HOLD ON ROUTED WIRES
# Routing takes a few ps of the hold margin that repair left at global
# route, and flat timing at the top reads hold inside a block 4 to 6 ps
# worse than the block alone. Repair on extracted wires restores both
# margins.
# Hold repair here may use the delay cells too.
unset_dont_use $hold_cells
repair_on_extracted_wires $setup_margin $hold_margin
set_dont_use $hold_cells
