set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 6_1_change
source flow/eco/place.tcl
set block [ord::get_db_block]

# HOLD
# Each endpoint under the level's hold margin at the fast corner gets a
# delay cell in front of it, on fillers next to it, and only the nets it
# splits are routed again. A general repair here also resized and buffered
# paths that were above the margin (29 cells resized, 62 added for two
# endpoints), which the change does not need.
set delay_cell HB1xp67_ASAP7_75t_L
unset_dont_use $hold_cells
set report [open $results/6_2_repair_cells.txt w]
set added 0
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.01}]]
  if {[llength $ends] == 0} {
    break
  }
  global_route -start_incremental
  set split_nets {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    stop_on {$iterm eq "NULL"} "hold endpoint $name is not a cell pin"
    lappend split_nets [$iterm getNet]
    incr added
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold_$added \
      -net_name eco_hold_$added]
    set inst [$block findInst [get_full_name $buffer]]
    stop_on {$inst eq "NULL"} "no delay cell was added before $name"
    lappend split_nets [[$inst findITerm Y] getNet]
    puts $report [format "round %d: %s hold slack %.2f ps" $round $name [get_property $end slack]]
    place_on_fillers $inst [cell_centre [$iterm getInst]] $report
  }
  foreach net [lsort -unique $split_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/6_2_repair_drc.rpt -verbose 1
}
set_dont_use $hold_cells
close $report
global_connect
stop_on {[llength $ends] > 0} "[llength $ends] hold endpoints stay under the margin after four rounds"

detailed_route -check_only -output_drc $results/6_2_repair_drc.rpt
save_stage 6_2_repair
set violations [route_violations $results/6_2_repair_drc.rpt]
puts "ECO: $added delay cells added, $removed_fillers fillers removed, router violations: $violations"
stop_on {$violations > 0} "$violations violations after the repair, see 6_2_repair_drc.rpt"

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/lib/timing_report.tcl
write_timing_report $results/6_2_repair_timing.txt
