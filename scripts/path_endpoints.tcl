# Every endpoint within PATHS_SLACK_PS of failing on the flat design, with its
# worst path's start, clocks and slack: setup at the slow corner and hold at
# the fast one, or both at each corner of the session. scripts/path_classes.py
# sorts them into the plan's classes.
source scripts/flat_design.tcl

set slack_limit $::env(PATHS_SLACK_PS)
set table [open $::env(PATHS_TABLE) w]
puts $table "check\tcorner\tslack_ps\tstart\tend\tstart_clock\tend_clock"
foreach {kind check corner} {max setup slow min hold slow max setup fast min hold fast} {
  if {$corner ni $flat_corners} {
    continue
  }
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 500000 \
    -endpoint_path_count 1 -slack_max $slack_limit]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $table [format "%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $check $corner [get_property $path slack] \
      [get_full_name $start] [get_full_name $end] \
      [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
  }
}
close $table
puts "Endpoints written to $::env(PATHS_TABLE)"
