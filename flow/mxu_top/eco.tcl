# REPAIR ON EXTRACTED WIRES
# Routing takes a few ps of the margins that repair left at global route,
# and repair on extracted wires restores them.
# Hold repair here may use the delay cells too.
unset_dont_use $hold_cells
repair_on_extracted_wires $setup_margin $hold_margin
set_dont_use $hold_cells
