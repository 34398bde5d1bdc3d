# The fences are inclusive, so that buffers added later, which join no
# group, may stand inside them next to their loads.

proc add_fence {name x0 y0 x1 y1 members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && [{*}$members [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Fence %s: %.3f %.3f %.3f %.3f, %d cells" $name $x0 $y0 $x1 $y1 $count]
}

# CENTRE
# Every cell of the top's logic outside the channel stages. Scan ties join
# no fence and go to their flops.
proc in_centre {name} {
  expr {![dict exists $::stage_of $name] && ![string match scan_tie_* $name]}
}
add_fence centre $centre_left [expr {$part_bottom + $row_halo}] $centre_right [expr {$part_top - $row_halo}] in_centre

# CHANNEL STAGES
proc in_stage {stage name} {
  expr {[dict exists $::stage_of $name] && [dict get $::stage_of $name] eq $stage}
}

# Each stage sits at the midpoint of its half's four partitions, in the
# channel that faces their pins.
foreach stage {u_north_west u_north_east u_south_west u_south_east} {
  regexp {u_(north|south)_(west|east)} $stage -> side half
  set first [expr {$half eq "west" ? 0 : $half_count}]
  set last [expr {$first + $half_count - 1}]
  set middle [expr {([lindex $part_x $first] + [lindex $part_x $last] + $part_width) / 2}]
  if {$side eq "north"} {
    set y0 [expr {$part_top + $row_halo}]
    set y1 [expr {$die_height - $core_margin}]
  } else {
    set y0 $core_margin
    set y1 [expr {$part_bottom - $row_halo}]
  }
  set width [snap_up [expr {$stage_area($stage) / $stage_utilisation / ($y1 - $y0)}] $site_width]
  add_fence $stage [expr {$middle - $width / 2}] $y0 [expr {$middle + $width / 2}] $y1 [list in_stage $stage]
}
