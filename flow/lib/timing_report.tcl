# Slack, the worst paths and the size of the design, in one file.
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
  puts $report "standard_cells $cells"
  puts $report [format "standard_cell_area_um2 %.1f" $area]
  close $report

  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_failing_paths -format tsv -file [file rootname $file]_failing.tsv
}
