# The registers' mean clock arrival of a routed level in one mode and one
# corner, on the sign-off run's parasitics of that corner and in a session of
# its own, as for the views: the figures that the hand-off constraints write
# in place of the reference pins.
proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach file [concat $::env(ARRIVAL_LIBERTY) $::env(ARRIVAL_NETLIST) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
foreach lib $::env(ARRIVAL_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_LEVEL)
read_spef $::env(ARRIVAL_SPEF)

set ::SIGNOFF_MODE $::env(ARRIVAL_MODE)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

set report [open $::env(ARRIVAL_REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "%s %.1f" $name [mean_clock_arrival $name]]
}
close $report
