# The top's port registers that are clocked ahead of the mean, at one
# corner in one mode, on the routed top and its extraction: each gate's
# registers' clock arrival against the mean, the worst hold into and out of
# them, and the setup of the gate's enable.
set corner $::env(PORT_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach lib $::env(CELL_LIBERTY) {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(PORT_PART_LIBERTY)
read_verilog $::env(PORT_NETLIST)
link_design mxu_top
read_spef $::env(PORT_SPEF)

set ::SIGNOFF_MODE $::env(PORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

set mean [mean_clock_arrival clk]
set report [open $::env(PORT_REPORT) a]
puts $report [format "%s %s, registers' mean clock arrival %.1f ps" $::env(PORT_MODE) $corner $mean]
puts $report [format "%-32s %6s %8s %8s %8s %9s %9s %9s" gate flops earliest latest mean hold_in hold_out enable]
foreach gate $::env(PORT_GATES) {
  set gate_cell [get_cells -quiet $gate]
  if {$gate_cell eq ""} {
    close $report
    fail "no clock gate $gate"
  }

  # The registers behind the gate, through the buffers of its tree.
  set registers {}
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } elseif {[string match SDF* $master]} {
        lappend registers $cell
      }
    }
  }
  if {[llength $registers] == 0} {
    close $report
    fail "no registers behind $gate"
  }

  set arrivals {}
  foreach cell $registers {
    set pin [get_pins [get_full_name $cell]/CLK]
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }

  set slacks {}
  foreach direction {-to -from} {
    set paths [find_timing_paths -path_delay min $direction $registers -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      close $report
      fail "no hold path $direction the registers of $gate"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  set paths [find_timing_paths -path_delay max -to [get_pins $gate/ENA] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    close $report
    fail "no setup path to $gate/ENA"
  }
  lappend slacks [get_property [lindex $paths 0] slack]

  puts $report [format "%-32s %6d %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f" $gate [llength $registers] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$total / [llength $arrivals]}] {*}$slacks]
}
close $report
