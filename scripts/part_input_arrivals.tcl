# The earliest arrival at the partitions' inputs in flat timing, against the
# mean clock arrival at each partition's registers, by interface and corner.
# It sets the partition's minimum input delays (the plan's section "Port
# budgets"). Both levels are linked as one design on their extracted
# parasitics in the functional mode, as in flat timing. The arrival is taken
# at the top's cell that drives the pin, before its wire, so that the figure
# errs early.
set report_file $::env(ARRIVAL_REPORT)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

set corner_liberty [dict create \
  slow [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] \
  fast [concat [string map {_SS_ _FF_} $::env(CELL_LIBERTY)] $::env(MACRO_LIBERTY)]]
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) \
  $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

define_corners slow fast
dict for {corner files} $corner_liberty {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mxu_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mxu_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  fail "expected 8 partitions, found [llength $partitions]"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
source constraints/sram_derates.sdc

# The text of a report, in the timer alone.
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Early and late arrival of a pin's rising and falling edge at a corner,
# from the clock clk only.
proc arrivals {pin corner} {
  set text [report_text report_arrival -scene $corner $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\(clk [v^]\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      foreach value [list $rise_early $rise_late $fall_early $fall_late] {
        if {$value ne "---"} {
          lappend found $value
        }
      }
    }
  }
  return $found
}

# Late arrival of a pin at a corner, from the clock clk only, or "".
proc latest {pin corner} {
  set values [arrivals $pin $corner]
  if {[llength $values] == 0} {
    return ""
  }
  tcl::mathfunc::max {*}$values
}

# The worst setup path through a partition pin, and on it the first point
# inside the partition (an input's first cell) or the last (an output's
# driver): its arrival and the path's slack, or "".
proc inner_point {pin partition corner which} {
  set paths [find_timing_paths -path_delay max -corner $corner -through $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set found ""
  foreach point [get_property $path points] {
    if {[string match $partition/* [get_full_name [get_property $point pin]]]} {
      set found [list [get_property $point arrival] [get_property $path slack]]
      if {$which eq "first"} {
        break
      }
    }
  }
  return $found
}

# Budgets, where they are given: the partition's minimum input delays (data
# and scan), its maximum input delay and its output budget, in ps against
# the registers' mean. The top meets them when every earliest input arrival
# lies at or above its minimum, every latest arrival at a partition input at
# SS at or below the maximum, and every partition output arriving at the
# period less the output budget still reaches its top register at SS. The
# scan ports have no path in this mode, so their latest arrivals are only
# listed; flat timing in shift times the chains across the edge.
# The data budgets and the scan inputs' minimum are armed each on its own:
# a configuration may bound the scan inputs alone.
set budgets [expr {[info exists ::env(ARRIVAL_INPUT_MIN)] && $::env(ARRIVAL_INPUT_MIN) ne ""}]
set scan_budget [expr {[info exists ::env(ARRIVAL_SCAN_MIN)] && $::env(ARRIVAL_SCAN_MIN) ne ""}]
set misses {}

set report [open $report_file w]
puts $report "partition inputs: earliest data arrival at the top's driver less the partition registers' mean clock arrival, ps"
puts $report "and, at SS, the latest arrival at the partition's input cells; outputs: the latest arrival that the top takes"
puts $report [format "%-10s %-8s %-6s %10s %10s  %s" partition corner port earliest latest pin]
foreach corner {slow fast} {
  set worst [dict create]
  set late_worst [dict create]
  foreach partition $partitions {
    # Mean of the rising edge's early and late arrival over the partition's
    # scan flops, which are all its registers.
    set sum 0.0
    set count 0
    foreach cell [get_cells $partition/*] {
      if {![string match SDF* [get_property $cell ref_name]]} {
        continue
      }
      set pin [get_pins [get_full_name $cell]/CLK]
      set text [report_text report_arrival -scene $corner $pin]
      if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        fail "no rising arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {$count < 3000} {
      fail "only $count registers found in $partition"
    }
    set mean [expr {$sum / $count}]

    foreach pin [get_pins $partition/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      set interface [lindex [split $port _] 0]
      set net [get_nets -of_objects $pin]
      if {$port eq "clk"} {
        continue
      }

      # Outputs: the required time at the partition's driver, less the mean.
      if {[get_property $pin direction] eq "output"} {
        if {$corner ne "slow"} {
          continue
        }
        set point [inner_point $pin $partition $corner last]
        if {$point eq ""} {
          continue
        }
        lassign $point arrival slack
        set taken [expr {$arrival + $slack - $mean}]
        set key "$interface out"
        if {![dict exists $late_worst $key] || $taken < [lindex [dict get $late_worst $key] 0]} {
          dict set late_worst $key [list $taken [get_full_name $pin] $partition]
        }
        continue
      }

      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        fail "[get_full_name $pin] has [llength $drivers] drivers at the top"
      }
      set values [arrivals $drivers $corner]
      if {[llength $values] == 0} {
        # A pin fed from a tie or a constant net has no arrival.
        continue
      }
      set earliest [expr {[tcl::mathfunc::min {*}$values] - $mean}]
      if {![dict exists $worst $interface] || $earliest < [lindex [dict get $worst $interface] 0]} {
        dict set worst $interface [list $earliest [get_full_name $pin] $partition]
      }
      if {$corner eq "slow"} {
        set point [inner_point $pin $partition $corner first]
        if {$point ne ""} {
          set late [expr {[lindex $point 0] - $mean}]
          if {![dict exists $late_worst $interface] || $late > [lindex [dict get $late_worst $interface] 0]} {
            dict set late_worst $interface [list $late [get_full_name $pin] $partition]
          }
        }
      }
    }
  }
  dict for {interface found} $worst {
    lassign $found earliest pin partition
    set late ""
    if {[dict exists $late_worst $interface]} {
      set late [format %.1f [lindex [dict get $late_worst $interface] 0]]
    }
    puts $report [format "%-10s %-8s %-6s %10.1f %10s  %s" $partition $corner $interface $earliest $late $pin]
    if {$interface eq "scan" ? $scan_budget : $budgets} {
      set minimum [expr {$interface eq "scan" ? $::env(ARRIVAL_SCAN_MIN) : $::env(ARRIVAL_INPUT_MIN)}]
      if {$earliest < $minimum} {
        lappend misses "$pin at $corner: earliest [format %.1f $earliest] ps, under $minimum"
      }
    }
    if {$budgets} {
      if {$late ne "" && $interface ne "scan" && $late > $::env(ARRIVAL_INPUT_MAX)} {
        lappend misses "$interface inputs at SS: latest $late ps, over $::env(ARRIVAL_INPUT_MAX)"
      }
    }
  }
  dict for {key found} $late_worst {
    if {![string match "* out" $key]} {
      continue
    }
    lassign $found taken pin partition
    puts $report [format "%-10s %-8s %-6s %10s %10.1f  %s" $partition $corner [lindex $key 0] out $taken $pin]
    if {$budgets && $key ne "scan out"} {
      set needed [expr {$::env(ARRIVAL_PERIOD) - $::env(ARRIVAL_OUTPUT_MAX)}]
      if {$taken < $needed} {
        lappend misses "$pin: the top takes an output up to [format %.1f $taken] ps, under $needed"
      }
    }
  }
}
if {$budgets || $scan_budget} {
  puts $report "budgets checked: [expr {$budgets ? "data inputs and outputs" : "none for data"}],\
    [expr {$scan_budget ? "scan inputs at $::env(ARRIVAL_SCAN_MIN) ps" : "none for scan inputs"}]"
  puts $report "budget misses: [llength $misses]"
  foreach miss $misses {
    puts $report "  $miss"
  }
}
close $report
if {[llength $misses] > 0} {
  fail "[llength $misses] partition budgets are not met at the top: [lindex $misses 0]"
}
