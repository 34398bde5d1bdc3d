# The registers' mean clock arrival of a routed level in one mode and one
# corner, in a session of its own as for the views: the figures that the
# hand-off constraints write in place of the reference pins.
set_thread_count $::env(FLOW_THREADS)
foreach lib $::env(ARRIVAL_LIBERTY) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)

set ::SIGNOFF_MODE $::env(ARRIVAL_MODE)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set report [open $::env(ARRIVAL_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "%s %.1f" $name [mean_clock_arrival $name]]
}
close $report
