# PLACES ON FILLERS
# A new cell takes the nearest run of abutting fillers in the rows that is
# wide enough, and only the fillers under it are removed, so no other cell
# moves.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set fillers_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers_of [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach row [dict keys $fillers_of] {
  dict set fillers_of $row [lsort -integer -index 0 [dict get $fillers_of $row]]
}
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set removed_fillers 0

proc filler_place {target width} {
  global fillers_of
  lassign $target target_x target_y
  set best {}
  dict for {row fillers} $fillers_of {
    set row_cost [expr {abs($row - $target_y)}]
    if {$best ne {} && $row_cost >= [lindex $best 0]} {
      continue
    }
    set start -1
    set end -1
    foreach filler $fillers {
      lassign $filler x0 x1
      if {$x0 != $end} {
        set start $x0
      }
      set end $x1
      if {$end - $start < $width} {
        continue
      }
      set x [expr {max($start, min($end - $width, $target_x - $width / 2))}]
      set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $row]
      }
    }
  }
  return $best
}

proc place_on_fillers {inst target report} {
  global fillers_of site_width removed_fillers
  set width [[$inst getMaster] getWidth]
  set place [filler_place $target $width]
  stop_on {$place eq {}} "no run of fillers for [$inst getName]"
  lassign $place cost x row
  set fillers [dict get $fillers_of $row]
  set origin [lindex $fillers 0 0]
  set x [expr {$origin + ($x - $origin) / $site_width * $site_width}]
  set kept {}
  set orient ""
  foreach filler $fillers {
    lassign $filler x0 x1 filler_inst
    if {$x1 > $x && $x0 < $x + $width} {
      set orient [$filler_inst getOrient]
      odb::dbInst_destroy $filler_inst
      incr removed_fillers
    } else {
      lappend kept $filler
    }
  }
  dict set fillers_of $row $kept
  $inst setOrient $orient
  $inst setLocation $x $row
  $inst setPlacementStatus PLACED
  puts $report [format "%s %s at %.3f %.3f, %.2f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$row / 1000.0}] [expr {$cost / 1000.0}]]
}
