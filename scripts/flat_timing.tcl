source scripts/flat_design.tcl
source scripts/worst_paths.tcl

# BOUNDARY
# A path crosses a partition's edge where it passes one of the partition
# instances' pins. Paths between registers of the two levels are also
# reported apart from those that start or end at a port.
set boundary [get_pins -of_objects [get_cells $partitions]]

# SUMMARY
set report [open $report_file w]
puts $report "mode $mode"
puts $report "unannotated_drivers_without_loads $listed"
foreach corner $flat_corners {
  foreach {kind check} {max setup min hold} {
    foreach {scope options} [list all {} boundary [list -through $boundary] \
      registers [list -from [all_registers] -through $boundary -to [all_registers]]] {
      set path [worst_path $kind $corner {*}$options]
      if {$path eq ""} {
        close $report
        fail "no $check path ($scope) at the $corner corner in $mode"
      }
      set line [path_line "worst_${check}_${scope}_${corner}_ps" $path]
      set slack [get_property $path slack]
      if {$scope eq "all"} {
        set all_slack $slack
      }
      set problem [summary_check $kind $corner $scope $slack $all_slack]
      if {$problem ne ""} {
        close $report
        fail "$problem in $mode"
      }
      puts $report $line
    }
  }
}
close $report

# WORST PATHS ACROSS THE BOUNDARY
foreach corner $flat_corners {
  foreach kind {max min} {
    report_checks -path_delay $kind -corner $corner -through $boundary -group_path_count 5 \
      -endpoint_path_count 1 -fields {slew capacitance} -digits 1 >> $report_file
  }
}
puts "Flat timing in $mode written to $report_file"
