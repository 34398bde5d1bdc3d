# LAYOUT HOOKS
# Commands and options of laypnr's own, which the layout scripts reach by
# these names. start.tcl sources this file in every stage.

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# REPAIR ON EXTRACTED WIRES
# repair_routed_timing extracts the routed wires, repairs setup and hold with
# the margins given, and routes what it changes.
proc repair_on_extracted_wires {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
