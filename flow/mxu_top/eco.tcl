# REPAIR ON EXTRACTED WIRES
# Routing takes a few ps of the margins that repair left at global route,
# and repair on extracted wires restores them.
repair_on_extracted_wires $setup_margin $hold_margin
