# SPARE CELLS
# Groups of spare gates and scan flops, one at the middle of each tile of the
# spare regions. A group takes a free stretch of rows next to its point and
# stays FIRM there, so that placement and repair work round it. Gate inputs
# and the flops' D pins are tied low through the group's own tie cell, gate
# outputs are left open, and the flops hang on the core clock and the scan
# enable, where scan stitching takes them into the chains like any other
# flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_rows 3
set group_width [expr {round($spare_group_width * $dbu)}]

# FIXED OBSTACLES
# Macros with their halos, taps and end caps, and the groups placed so far.
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ROWS
# Rows by their bottom edge. A row that a macro cuts has several segments,
# each with its extent, site and orientation.
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
    [$row getOrient] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $row_segments]]

# The segment of the row at bottom that holds x0 to x1, or "".
proc row_segment {bottom x0 x1} {
  foreach segment [dict get $::row_segments $bottom] {
    lassign $segment left right
    if {$x0 >= $left && $x1 <= $right} {
      return $segment
    }
  }
  return ""
}

# A stretch of group_rows rows, group_width wide, free of obstacles, as near
# to the point as the rows allow. Returns the first row's index and x.
proc spare_stretch {x y} {
  global row_bottoms group_rows group_width dbu
  set reach [expr {40 * $dbu}]
  set near {}
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x - $reach && $bx0 < $x + $reach && $by1 > $y - $reach && $by0 < $y + $reach} {
      lappend near $box
    }
  }
  set order {}
  for {set index 0} {$index + $group_rows <= [llength $row_bottoms]} {incr index} {
    set y0 [lindex $row_bottoms $index]
    set top [lindex $row_bottoms [expr {$index + $group_rows - 1}]]
    set y1 [lindex [dict get $::row_segments $top] 0 4]
    lappend order [list $index [expr {abs(($y0 + $y1) / 2.0 - $y)}] $y0 $y1]
  }
  set best ""
  set best_distance inf
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry index row_distance y0 y1
    if {$row_distance >= $best_distance || $row_distance > $reach} {
      break
    }
    foreach segment [dict get $::row_segments $y0] {
      lassign $segment left right site
      set start [expr {$left + (($x - $group_width / 2 - $left) / $site) * $site}]
      for {set step 0} {$step * $site < $reach} {incr step} {
        if {hypot($step * $site, $row_distance) >= $best_distance} {
          break
        }
        foreach sign {1 -1} {
          set x0 [expr {$start + $sign * $step * $site}]
          set x1 [expr {$x0 + $group_width}]
          set free 1
          for {set offset 0} {$offset < $group_rows} {incr offset} {
            if {[row_segment [lindex $row_bottoms [expr {$index + $offset}]] $x0 $x1] eq ""} {
              set free 0
              break
            }
          }
          foreach box $near {
            if {!$free} {
              break
            }
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
              set free 0
            }
          }
          if {$free} {
            set best [list $index $x0]
            set best_distance [expr {hypot($x0 + $group_width / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
          }
        }
      }
    }
  }
  return $best
}

# GROUPS
set tie_master [$db findMaster $spare_tie_master]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
stop_on {$tie_master eq "NULL"} "no tie cell $spare_tie_master"
stop_on {$clock_net eq "NULL"} "no net on port $spare_clock_port"

# A region is a box in um, or the name of a fence.
set points {}
foreach region $spare_regions {
  if {[llength $region] == 1} {
    set fence [$block findRegion $region]
    stop_on {$fence eq "NULL"} "no fence $region for spare cells"
    set box [lindex [$fence getBoundaries] 0]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
  lassign $region rx0 ry0 rx1 ry1
  set columns [expr {max(1, round(($rx1 - $rx0) / $spare_pitch))}]
  set tiers [expr {max(1, round(($ry1 - $ry0) / $spare_pitch))}]
  for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$rx0 + ($column + 0.5) * ($rx1 - $rx0) / $columns}] \
        [expr {$ry0 + ($tier + 0.5) * ($ry1 - $ry0) / $tiers}]]
    }
  }
}

set group 0
foreach point $points {
  lassign $point px py
  set stretch [spare_stretch [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]]
  stop_on {$stretch eq ""} "no room for a spare group near $px $py"
  lassign $stretch row_index x0
  set prefix [format "spare_g%03d" $group]

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]

  set index 0
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    stop_on {$master eq "NULL"} "no spare master $name"
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
      incr index
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $enable_net}
          SI {}
          default {$iterm connect $tie_net}
        }
      }
      lappend cells $inst
    }
  }

  # Cells side by side along the stretch's rows, with a free site between
  # neighbours as placement leaves them.
  set row_offset 0
  set bottom [lindex $row_bottoms $row_index]
  lassign [row_segment $bottom $x0 [expr {$x0 + $group_width}]] - - site orient
  set x $x0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $group_width} {
      incr row_offset
      stop_on {$row_offset >= $group_rows} "spare group $prefix does not fit in $group_rows rows"
      set bottom [lindex $row_bottoms [expr {$row_index + $row_offset}]]
      lassign [row_segment $bottom $x0 [expr {$x0 + $group_width}]] - - site orient
      set x $x0
    }
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + $width + $site}]
  }
  $tie_net setDoNotTouch 1
  set first [lindex $row_bottoms $row_index]
  set last [lindex $row_bottoms [expr {$row_index + $group_rows - 1}]]
  lappend obstacles [list $x0 $first [expr {$x0 + $group_width}] [lindex [dict get $row_segments $last] 0 4]]
  puts [format "Spare group %s at %.3f %.3f, %d cells" $prefix [expr {double($x0) / $dbu}] \
    [expr {double($first) / $dbu}] [llength $cells]]
  incr group
}
puts "Spare groups: $group"
stop_on {$group != $spare_groups} "$group spare groups placed, $spare_groups planned"
