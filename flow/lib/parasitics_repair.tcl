# REPAIR ON SIGN-OFF'S EXTRACTION
# The routed design is timed again on parasitics from the extractor that
# sign-off uses (extract.tcl), since the repair on extracted wires reads
# some nets' coupling well below it. Two kinds of miss are mended, each on
# the cells and nets it touches, and only those nets are routed again:
# - a delay cell whose output breaks the slew limit at SS moves next to its
#   only load, so that the stronger driver ahead of it takes the wire;
# - an endpoint under the hold margin at FF gets a delay cell in front of it,
#   on every path or on those from the ports that the level names.
# Rounds go on, each on a new extraction, until neither is left.
set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 5_3_eco
set block [ord::get_db_block]

# Cells take runs of fillers, so that no other cell moves.
filler_placement $fill_cells
source flow/eco/place.tcl

# A new cell that joins a fence's group (insert_buffer puts a delay cell in
# its load's) takes fillers inside the fence only. Each fence keeps its own
# list of fillers, and a placement takes its fillers off every list.
proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return ""
  }
  return [$group getRegion]
}

set all_fillers $fillers_of
set fence_fillers [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_in_fence {inst target report} {
  global fillers_of all_fillers fence_fillers row_height
  set region [fence_of $inst]
  set key [expr {$region eq "" ? "" : [$region getName]}]
  if {$key ne "" && ![dict exists $fence_fillers $key]} {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set inside [dict create]
    dict for {row fillers} $all_fillers {
      foreach filler $fillers {
        lassign $filler x0 x1
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x0 >= $bx0 && $x1 <= $bx1 && $row >= $by0 && $row + $row_height <= $by1} {
            dict lappend inside $row $filler
            break
          }
        }
      }
    }
    dict set fence_fillers $key $inside
  }
  set fillers_of [expr {$key eq "" ? $all_fillers : [dict get $fence_fillers $key]}]
  place_on_fillers $inst $target $report

  # The cell's span leaves every list.
  set x [lindex [$inst getLocation] 0]
  set row [lindex [$inst getLocation] 1]
  set end [expr {$x + [[$inst getMaster] getWidth]}]
  set all_fillers [drop_span $all_fillers $row $x $end]
  dict for {name fillers} $fence_fillers {
    dict set fence_fillers $name [drop_span $fillers $row $x $end]
  }
}

proc drop_span {fillers_by_row row x end} {
  if {![dict exists $fillers_by_row $row]} {
    return $fillers_by_row
  }
  set kept {}
  foreach filler [dict get $fillers_by_row $row] {
    lassign $filler x0 x1
    if {!($x1 > $x && $x0 < $end)} {
      lappend kept $filler
    }
  }
  dict set fillers_by_row $row $kept
  return $fillers_by_row
}

proc read_signoff_parasitics {name} {
  global results extra_lefs
  write_def $results/$name.def
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $extra_lefs]
  set ::env(EXTRACT_DEF) $results/$name.def
  set ::env(EXTRACT_SPEF) $results/$name.spef
  set ::env(EXTRACT_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[catch {exec openroad -exit -no_splash flow/lib/extract.tcl > $results/$name.log 2>@1} error]} {
    stop_on 1 "extraction of $name failed, see [file tail $results/$name.log]"
  }
  read_spef $results/$name.spef
  file delete $results/$name.def
}

# Pins over their slew limit at the slow corner.
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  stop_on {[llength $pins] != [sta::max_slew_violation_count]} \
    "read [llength $pins] slew misses of [sta::max_slew_violation_count] from the report"
  return $pins
}

# A level may limit the hold repair to paths from some ports
# (repair_hold_from).
proc hold_misses {} {
  global hold_margin repair_hold_from
  set from {}
  if {[info exists repair_hold_from]} {
    set from [list -from [get_ports $repair_hold_from]]
  }
  find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.01}] {*}$from
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

set delay_cell HB1xp67_ASAP7_75t_L
set report [open $results/5_4_repair_cells.txt w]
set moved 0
set added 0
for {set round 1} {$round <= 4} {incr round} {
  read_signoff_parasitics 5_4_round_$round
  set slew_pins [slew_misses]
  set ends [hold_misses]
  puts $report "round $round: [llength $slew_pins] pins over the slew limit, [llength $ends] endpoints under the hold margin"
  if {[llength $slew_pins] == 0 && [llength $ends] == 0} {
    break
  }
  stop_on {$round == 4} "misses are left after three rounds, see 5_4_repair_cells.txt"
  global_route -start_incremental
  set touched [dict create]

  # SLEW
  set movers [dict create]
  foreach name $slew_pins {
    set iterm [$block findITerm $name]
    stop_on {$iterm eq "NULL"} "slew miss at $name, which is not a cell pin"
    set net [$iterm getNet]
    set driver {}
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } else {
        lappend loads $other
      }
    }
    stop_on {$driver eq {} || [[[$driver getInst] getMaster] getName] ni $hold_cells || [llength $loads] != 1} \
      "slew miss at $name on net [$net getName], which no delay cell drives alone"
    dict set movers [[$driver getInst] getName] [list [$driver getInst] [[lindex $loads 0] getInst]]
  }
  dict for {name pair} $movers {
    lassign $pair inst load
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        touch [$iterm getNet]
      }
    }
    incr moved
    puts -nonewline $report "round $round: moved next to [$load getName]: "
    place_in_fence $inst [cell_centre $load] $report
  }

  # HOLD
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    # An output port's delay cell stands at the port's pin.
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      touch [$iterm getNet]
      set target [cell_centre [$iterm getInst]]
    } else {
      set bterm [$block findBTerm $name]
      stop_on {$bterm eq "NULL"} "hold endpoint $name is neither a cell pin nor a port"
      touch [$bterm getNet]
      set box [$bterm getBBox]
      set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    incr added
    unset_dont_use $hold_cells
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name signoff_hold_$added \
      -net_name signoff_hold_$added]
    set_dont_use $hold_cells
    set inst [$block findInst [get_full_name $buffer]]
    stop_on {$inst eq "NULL"} "no delay cell was added before $name"
    touch [[$inst findITerm Y] getNet]
    puts -nonewline $report [format "round %d: %s hold slack %.2f ps, " $round $name [get_property $end slack]]
    place_in_fence $inst $target $report
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/5_4_repair_drc.rpt -verbose 1
}

# The last extraction holds: setup must keep the level's margin.
set setup_slack [sta::worst_slack -max]
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps; %d delay cells moved, %d added" \
  $setup_slack [sta::worst_slack -min] $moved $added]
close $report
stop_on {$setup_slack < $setup_margin} [format "setup slack %.1f ps is under the margin" $setup_slack]

# Fill comes back with the last stage.
remove_fillers
global_connect
detailed_route -check_only -output_drc $results/5_4_repair_drc.rpt
save_stage 5_4_repair
set violations [route_violations $results/5_4_repair_drc.rpt]
puts "Repair on sign-off's extraction: $moved delay cells moved, $added added, router violations: $violations"
stop_on {$violations > 0} "$violations violations after the repair, see 5_4_repair_drc.rpt"

# REPORTS
source flow/lib/timing_report.tcl
write_timing_report $results/5_4_repair_timing.txt
