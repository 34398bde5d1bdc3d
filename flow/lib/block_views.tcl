# The views of one corner, in a session of its own: with several corners
# loaded, every view would take the slow corner's clock to output.
set_thread_count $::env(FLOW_THREADS)
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The tree is built, so the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
# Views of a layout built with another scan-input budget than the
# constraints' are written with that budget.
if {[info exists ::env(VIEW_SCAN_INPUT_MIN)]} {
  set ::scan_input_min_layout $::env(VIEW_SCAN_INPUT_MIN)
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VIEW_ROUTED)} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
