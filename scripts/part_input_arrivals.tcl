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

set report [open $report_file w]
puts $report "partition inputs: earliest data arrival at the top's driver less the partition registers' mean clock arrival, ps"
puts $report [format "%-10s %-8s %-6s %10s  %s" partition corner port earliest pin]
foreach corner {slow fast} {
  set worst [dict create]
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
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set port [lindex [split [get_full_name $pin] /] end]
      if {$port eq "clk"} {
        continue
      }
      set interface [lindex [split $port _] 0]
      set net [get_nets -of_objects $pin]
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
    }
  }
  dict for {interface found} $worst {
    lassign $found earliest pin partition
    puts $report [format "%-10s %-8s %-6s %10.1f  %s" $partition $corner $interface $earliest $pin]
  }
}
close $report
