# Slack, the worst paths and the size of the design, in one file. With
# several corners the worst slack of each comes first.
proc write_timing_report {file} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  set report [open $file w]
  puts $report [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
  puts $report [format "total_negative_setup_slack_ps %.1f" [sta::total_negative_slack -max]]
  puts $report [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
  set corners [lmap scene [sta::scenes] {$scene name}]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      puts $report [format "worst_setup_slack_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
      puts $report [format "worst_hold_slack_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
  }
  puts $report "standard_cells $cells"
  puts $report [format "standard_cell_area_um2 %.1f" $area]
  close $report

  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1 >> $file
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $file
  }
  report_failing_paths -format tsv -file [file rootname $file]_failing.tsv
}

# Skew and insertion delay of each clock at each corner, and the arrival at
# the macros' clock pins beside them.
proc write_clock_report {file {macro_clock_pins {}}} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  set report [open $file w]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      puts $report [format "mean_insertion_%s_%s_ps %.1f" $name $corner [mean_clock_arrival $name $corner]]
    }
  }
  close $report
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
  foreach corner $corners {
    foreach pattern $macro_clock_pins {
      foreach pin [get_pins $pattern] {
        report_arrival -scene $corner $pin >> $file
      }
    }
  }
}
