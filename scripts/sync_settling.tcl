# Settling time of each two-flop synchroniser of the routed top, at SS in the
# functional mode: the setup slack from the first stage's clock to the second
# stage's D, with the parts that make it up, which must add up to the timer's
# slack.
proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {SYNC_NETLIST SYNC_SPEF SYNC_SDC SYNC_PART_LIBERTY} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file"
  }
}
if {![info exists ::env(SYNC_REPORT)]} {
  fail "no SYNC_REPORT to write"
}
foreach lib [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] {
  if {![file isfile $lib]} {
    fail "no Liberty file $lib"
  }
}

# DESIGN
foreach lib $::env(CELL_LIBERTY) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty $lib
}
read_liberty $::env(SYNC_PART_LIBERTY)
read_verilog $::env(SYNC_NETLIST)
link_design mxu_top
read_spef $::env(SYNC_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SYNC_SDC)
set_propagated_clock [all_clocks]

# SYNCHRONISERS
set synchronisers {u_reset_sync u_ring_reset_sync u_registers.u_request_sync u_ring_node.u_acknowledge_sync}
if {[info exists ::env(SYNC_INSTANCES)]} {
  set synchronisers $::env(SYNC_INSTANCES)
}

set rows {}
foreach sync $synchronisers {
  set stages {}
  foreach stage {first_stage second_stage} {
    set cells [get_cells -quiet "$sync.$stage*"]
    if {[llength $cells] != 1} {
      fail "$sync.$stage matches [llength $cells] instances"
    }
    lappend stages [get_full_name $cells]
  }
  lassign $stages first second

  # Timer's report of the one path
  set launch_pin [get_pins -quiet $first/CLK]
  set output_pin [get_pins -quiet $first/QN]
  set data_pin [get_pins -quiet $second/D]
  if {$launch_pin eq "" || $output_pin eq "" || $data_pin eq ""} {
    fail "$first has no CLK or QN, or $second no D"
  }
  with_output_to_variable text [list report_checks -path_delay max -from $launch_pin -to $data_pin \
    -format full -digits 2]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "no setup path from $first/CLK to $second/D"
  }

  # Figures from the report's lines
  set latencies {}
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)} $line -> increment time clock]} {
      lappend edges $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> increment]} {
      lappend latencies $increment
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> increment]} {
      set uncertainty [expr {-$increment}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> increment]} {
      set pessimism $increment
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> increment]} {
      set setup [expr {-$increment}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^] (\S+) \(} $line -> increment time pin]} {
      if {$pin eq "$first/QN"} {
        set clock_to_output $increment
        set output_at $time
      } elseif {$pin eq "$second/D"} {
        set data_at $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \(} $line -> value]} {
      set slack $value
    }
  }
  foreach name {clock_to_output output_at data_at setup uncertainty slack} {
    if {![info exists $name]} {
      fail "the report of $sync has no $name"
    }
  }
  if {[llength $edges] != 2 || [llength $latencies] != 2} {
    fail "the report of $sync does not show both clock edges with their network delay"
  }

  # A path without reconvergent clock buffers shows no pessimism line.
  if {![info exists pessimism]} {
    set pessimism 0.0
  }
  set period [expr {[lindex $edges 1] - [lindex $edges 0]}]
  set skew [expr {[lindex $latencies 1] + $pessimism - [lindex $latencies 0]}]
  set between [expr {$data_at - $output_at}]

  # The parts must give the timer's slack, or a line was misread.
  set total [expr {$period + $skew - $uncertainty - $clock_to_output - $between - $setup}]
  if {abs($total - $slack) > 0.1} {
    fail [format "the parts of %s give %.2f ps, the timer %.2f ps" $sync $total $slack]
  }

  lappend rows [list $sync $clock $period [get_property [get_cells $first] ref_name] \
    $clock_to_output $between $setup $skew $uncertainty $slack]
  unset clock_to_output output_at data_at setup uncertainty slack
  unset -nocomplain pessimism
}

# REPORT
set report [open $::env(SYNC_REPORT) a]
puts $report "[file dirname $::env(SYNC_NETLIST)] func SS, times in ps"
puts $report [format "%-32s %-8s %8s %-20s %8s %8s %7s %7s %11s %8s" synchroniser clock period first_stage \
  clk_to_q q_to_d setup skew uncertainty settling]
foreach row $rows {
  puts $report [format "%-32s %-8s %8.2f %-20s %8.2f %8.2f %7.2f %7.2f %11.2f %8.2f" {*}$row]
}
close $report
