set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.270

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# PARTITIONS, WEST TO EAST
set part_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend part_names [$inst getName]
  }
}
set part_names [lsort -dictionary $part_names]
stop_on {[llength $part_names] != 8} "expected 8 partitions, found [llength $part_names]"
set part_master [[$block findInst [lindex $part_names 0]] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set half_count 4

# CHANNEL STAGE CELLS
# Synthesis names registers and clock gates after their module, but not the
# gates between them. Gates joined by nets of up to 32 pins form a cloud, and
# a cloud joins a stage when all it meets is that stage's registers and the
# pins of its half's partitions on its side (wl_ pins north, the others
# south). This takes the output inverters and the return multiplexer into the
# stages. Wider nets (reset, scan enable) do not join clouds.
set stage_of [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(u_(north|south)_(west|east))[./]} [$inst getName] -> stage]} {
    dict set stage_of [$inst getName] $stage
  } elseif {![string match *.* [$inst getName]]} {
    dict set gates [$inst getName] $inst
  }
}
set part_half [dict create]
foreach name $part_names {
  regexp {([0-9]+)$} $name -> index
  dict set part_half $name [expr {$index < $half_count ? "west" : "east"}]
}

set visited [dict create]
dict for {seed_name seed} $gates {
  if {[dict exists $visited $seed_name]} {
    continue
  }
  set cloud {}
  set labels {}
  set queue [list $seed]
  dict set visited $seed_name 1
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    lappend cloud [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 32} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend labels centre
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {[dict exists $gates $other_name]} {
          if {![dict exists $visited $other_name]} {
            dict set visited $other_name 1
            lappend queue $other_inst
          }
        } elseif {[dict exists $part_half $other_name]} {
          set side [expr {[string match wl_* [[$other getMTerm] getName]] ? "north" : "south"}]
          lappend labels u_${side}_[dict get $part_half $other_name]
        } elseif {[dict exists $stage_of $other_name]} {
          lappend labels [dict get $stage_of $other_name]
        } else {
          lappend labels centre
        }
      }
    }
  }
  set labels [lsort -unique $labels]
  if {[llength $labels] == 1 && $labels ne "centre"} {
    foreach name $cloud {
      dict set stage_of $name $labels
    }
  }
}

# TOP CELL AREA
# Channel stages are counted apart from the centre. A flop counts at the size
# of its scan twin, because the swap follows the floorplan.
set centre_area 0.0
array set stage_area {u_north_west 0.0 u_north_east 0.0 u_south_west 0.0 u_south_east 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    set area [expr {[microns [$twin getWidth]] * $row_height}]
  }
  if {[dict exists $stage_of [$inst getName]]} {
    set stage [dict get $stage_of [$inst getName]]
    set stage_area($stage) [expr {$stage_area($stage) + $area}]
  } else {
    set centre_area [expr {$centre_area + $area}]
  }
}
# The ring's scan links take delay cells that synthesis does not show, so
# the centre is sized with them.
set centre_width [snap_up [expr {($centre_area + $centre_hold_area) / $centre_utilisation / $part_height}] $site_width]

# PARTITION ORIGINS AND DIE
# Four partitions stand on either side of the centre, with equal gaps
# between them and beside the centre. The die is 6:1, and the end gaps take
# what the row leaves of its length, at least one gap each. Snapping never
# widens a channel.
set part_bottom [snap_down $channel_height $part_grid]
set part_top [expr {$part_bottom + $part_height}]
set die_height [snap_down [expr {$part_top + $channel_height}] $row_height]
set die_width [snap_down [expr {$die_aspect * $die_height}] $site_width]

proc place_row {start} {
  global part_x centre_left centre_width part_gap part_grid part_width half_count
  set part_x {}
  set x $start
  for {set index 0} {$index < 2 * $half_count} {incr index} {
    if {$index == $half_count} {
      set centre_left $x
      set x [expr {$x + $centre_width + $part_gap}]
    }
    set x [snap_up $x $part_grid]
    lappend part_x $x
    set x [expr {$x + $part_width + $part_gap}]
  }
  return $x
}
set row_end [place_row $part_gap]
if {$row_end < $die_width} {
  set row_end [place_row [expr {$part_gap + ($die_width - $row_end) / 2}]]
}
set die_width [snap_up [expr {max($die_width, $row_end)}] $site_width]
set centre_right [expr {[lindex $part_x $half_count] - $part_gap}]
puts [format "Floorplan: partition %.3f x %.3f, centre cells %.1f um2, centre %.3f x %.3f, die %.3f x %.3f (%.3f:1)" \
  $part_width $part_height $centre_area [expr {$centre_right - $centre_left}] $part_height $die_width $die_height \
  [expr {$die_width / $die_height}]]
foreach stage [lsort [array names stage_area]] {
  puts [format "Channel stage %s: %.1f um2" $stage $stage_area($stage)]
}
stop_on {abs($die_width / $die_height / $die_aspect - 1) > $aspect_tolerance} \
  [format "the die is %.3f:1, not %.1f:1; the centre holds %.1f um2 of cells, and the partition was sized for %.1f" \
    [expr {$die_width / $die_height}] $die_aspect $centre_area $centre_cell_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/lib/tracks.tcl
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# PARTITION PLACEMENT
foreach name $part_names x $part_x {
  place_macro -macro_name $name -location [list $x $part_bottom] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS AND TAPS
# A halo of the whole gap leaves rows in the channels and the centre only,
# and the gaps between partitions to routing.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $part_gap \
  -halo_width_y $row_halo \
  -row_min_width $row_min_width

# PINS
source flow/mxu_top/pins.tcl
