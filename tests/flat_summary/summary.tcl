proc fail {message} {
  puts "Error: $message"
  exit 1
}

source scripts/worst_paths.tcl

# SELECTION
set selection $::env(SUMMARY_SELECTION)
if {$selection eq "first_group"} {
  set first_group_only 1
} elseif {$selection ne "least_slack"} {
  fail "unknown selection $selection"
}
set kinds $::env(SUMMARY_KINDS)
foreach kind $kinds {
  if {$kind ni {max min}} {
    fail "unknown path kind $kind"
  }
}

# DESIGN
set netlist tests/flat_summary/two_clocks.v
set sdc_file tests/flat_summary/two_clocks.sdc
foreach file [concat $netlist $sdc_file $::env(CELL_LIBERTY)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
define_corners slow
foreach file $::env(CELL_LIBERTY) {
  read_liberty -corner slow $file
}
read_verilog $netlist
link_design two_clocks
read_sdc $sdc_file

# GROUPS
# The fixture is of use only while the first group's path is not the worst.
foreach kind $kinds {
  set paths [find_timing_paths -path_delay $kind -corner slow -group_path_count 1 -endpoint_path_count 1]
  puts [format "groups_%s %d first %.1f timer %.1f" $kind [llength $paths] \
    [get_property [lindex $paths 0] slack] [worst_slack -corner slow -$kind]]
}

# SUMMARY
foreach kind $kinds {
  set check [dict get {max setup min hold} $kind]
  foreach {scope options} [list all {} registers [list -from [all_registers] -to [all_registers]]] {
    set path [worst_path $kind slow {*}$options]
    if {$path eq ""} {
      fail "no $check path ($scope)"
    }
    set line [path_line "worst_${check}_${scope}_slow_ps" $path]
    set slack [get_property $path slack]
    if {$scope eq "all"} {
      set all_slack $slack
    }
    set problem [summary_check $kind slow $scope $slack $all_slack]
    if {$problem ne ""} {
      fail $problem
    }
    puts $line
  }
}

# SCOPE CHECK
# A narrower scope with less slack than every endpoint must be refused.
if {[summary_check max slow registers [expr {$all_slack - 1.0}] $all_slack] eq ""} {
  fail "the scope check let a narrower scope have less slack than all endpoints"
}
puts "summary checked with the $selection selection"
