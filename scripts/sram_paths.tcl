# The partition's SRAM paths in the functional mode at one corner, on the
# routed netlist and the router's extraction: the worst setup and hold into
# and out of the macros, under the derates of the constraints.
set corner $::env(SRAM_CORNER)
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
read_verilog $::env(SRAM_NETLIST)
link_design mxu_part
read_spef $::env(SRAM_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $macros] != 9} {
  fail "expected 9 macros, found [llength $macros]"
}

# SUMMARY
set report [open $::env(SRAM_REPORT) w]
puts $report "corner $corner"
foreach {label kind direction} {read_setup max -from read_hold min -from write_setup max -to write_hold min -to} {
  set paths [find_timing_paths -path_delay $kind $direction $macros -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    close $report
    fail "no $label path"
  }
  set path [lindex $paths 0]
  puts $report [format "%-12s %8.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# EACH MACRO
# The worst read and write hold of each macro, its clock arrival and its
# lead on the registers' mean arrival.
set mean [mean_clock_arrival clk]
puts $report [format "registers' mean clock arrival %.1f ps" $mean]
puts $report [format "%-70s %8s %8s %10s %10s" macro clock lead read_hold write_hold]
set leads {}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/clk]
  set arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
  set slacks {}
  foreach direction {-from -to} {
    set paths [find_timing_paths -path_delay min $direction $macro -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      close $report
      fail "no hold path $direction $name"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  puts $report [format "%-70s %8.1f %8.1f %10.1f %10.1f" $name $arrival [expr {$mean - $arrival}] {*}$slacks]
  lappend leads [list $name [expr {$mean - $arrival}]]
}

# A lead limit, where one is given, holds at every macro.
if {[info exists ::env(SRAM_LEAD_LIMIT)] && $::env(SRAM_LEAD_LIMIT) ne ""} {
  set over [lmap entry $leads {expr {[lindex $entry 1] > $::env(SRAM_LEAD_LIMIT) ? [lindex $entry 0] : [continue]}}]
  puts $report [format "leads over %s ps: %d" $::env(SRAM_LEAD_LIMIT) [llength $over]]
  if {[llength $over] > 0} {
    close $report
    fail "[llength $over] SRAM clock leads over $::env(SRAM_LEAD_LIMIT) ps: $over"
  }
}
close $report

report_checks -path_delay max -from $macros -digits 1
report_checks -path_delay min -to $macros -digits 1
