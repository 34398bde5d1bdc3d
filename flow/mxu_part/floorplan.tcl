set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.270
set track_grid 0.048                ;# macro pins on M4 tracks

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# CELL AREA
# A flop counts at the size of its scan twin, because the swap follows the
# floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    set area [expr {[microns [$twin getWidth]] * $row_height}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap_master_area [expr {[microns [[$db findMaster $tap_master] getWidth]] * $row_height}]

# Core width for a core height, at the planned utilisation of cells, taps
# and macros over the core. A row holds a tap every tap distance and an
# endcap at each end.
proc core_width_for {core_height} {
  global cell_area macro_area tap_master_area core_utilisation row_height tap_distance site_width
  set core_width [expr {($cell_area + $macro_area) / $core_utilisation / $core_height}]
  foreach pass {1 2 3} {
    set tap_area [expr {$core_height / $row_height * ($core_width / $tap_distance + 2) * $tap_master_area}]
    set core_width [expr {($cell_area + $macro_area + $tap_area) / $core_utilisation / $core_height}]
  }
  snap_up $core_width [expr {4 * $site_width}]
}

# OUTLINE
# The top's die is the partition's height plus both channels high, and eight
# partitions, the centre region and the gaps long. The centre is as high as
# a partition, so a taller partition shortens both. The partition takes the
# fewest rows for which the die is 6:1 or longer in height, and the top
# widens its end gaps by what is left. Snapping the partitions' origins to
# their grid may take up to one grid step each.
set top_bottom [snap_down $channel_height $part_grid]
set column_height [expr {4 * [microns [[$db findMaster fakeram7_128x64] getHeight]] + 3 * $macro_gap_y}]
set core_rows [expr {int(ceil($column_height / $row_height))}]
if {[info exists outline_core_rows]} {
  set core_rows $outline_core_rows
}
while 1 {
  set core_height [expr {$core_rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_width [core_width_for $core_height]
  if {[info exists outline_core_width]} {
    set core_width $outline_core_width
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set centre_width [snap_up [expr {($centre_cell_area + $centre_hold_area) / $centre_utilisation / $die_height}] $site_width]
  set top_height [snap_down [expr {$top_bottom + $die_height + $channel_height}] $row_height]
  set top_width [expr {$gap_count * $part_gap + $part_count * ($die_width + $part_grid) + $centre_width}]
  if {[info exists outline_core_rows] || $top_width <= $die_aspect * $top_height} {
    break
  }
  incr core_rows
}
puts [format "Core size: cells %.1f um2, macros %.1f um2, core %.3f x %.3f, die %.3f x %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Outline: top die %.1f x %.3f (%.3f:1 wanted), centre %.3f wide, %.1f um left to the end gaps" \
  [expr {$die_aspect * $top_height}] $top_height $die_aspect $centre_width [expr {$die_aspect * $top_height - $top_width}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/lib/tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set centre_x [expr {$die_width / 2}]

# WEIGHT BUFFERS
# Buffer 0 stands on the west edge, mirrored so that its pins face east, and
# buffer 1 on the east edge with its pins facing west. From north to south a
# column holds the low half's depth banks 0 and 1, then the high half's, so
# that each half's depth mux stays local. The columns stand against the north
# edge, which leaves the south for the scale macro and the rows around it.
set weight_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend weight_macros $inst
  }
}
stop_on {[llength $weight_macros] != 8} "expected 8 weight macros, found [llength $weight_macros]"
set weight_width [microns [[[lindex $weight_macros 0] getMaster] getWidth]]
set weight_height [microns [[[lindex $weight_macros 0] getMaster] getHeight]]
set column_bottom [snap_down [expr {$core_top - 4 * $weight_height - 3 * $macro_gap_y}] $track_grid]
set column_top [expr {$column_bottom + 4 * $weight_height + 3 * $macro_gap_y}]

foreach inst $weight_macros {
  set name [$inst getName]
  stop_on {![regexp {g_buffer\\?\[(\d)\\?\]\.g_depth\\?\[(\d)\\?\]\.g_half\\?\[(\d)\\?\]} $name -> buffer depth half]} \
    "weight macro $name does not name its buffer, depth bank and half"
  set slot [expr {2 * $half + $depth}]
  set y [expr {$column_top - ($slot + 1) * $weight_height - $slot * $macro_gap_y}]
  if {$buffer == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $weight_width}] $y] -orientation R0
  }
}

# SCALE MEMORY
# The scale macro sits on the south edge at the centre, its pins facing east
# towards the rescale unit and the result pins.
set scale_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend scale_macros $inst
  }
}
stop_on {[llength $scale_macros] != 1} "expected 1 scale macro, found [llength $scale_macros]"
set scale_inst [lindex $scale_macros 0]
set scale_width [microns [[$scale_inst getMaster] getWidth]]
set scale_height [microns [[$scale_inst getMaster] getHeight]]
set scale_left [expr {$core_left + [snap_down [expr {$centre_x - $scale_width / 2 - $core_left}] $site_width]}]
set scale_bottom [snap_up $core_bottom $track_grid]
place_macro -macro_name [$scale_inst getName] -location [list $scale_left $scale_bottom] -orientation MY

# Every macro is fixed, with its halo kept free of cells.
foreach inst [concat $weight_macros $scale_macros] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [ord::microns_to_dbu $macro_halo_x] [ord::microns_to_dbu $macro_halo_y] \
    [ord::microns_to_dbu $macro_halo_x] [ord::microns_to_dbu $macro_halo_y]
}

# Rows between the scale macro and a column, if any, must be wide enough for
# taps.
set gap [expr {$scale_left - $core_left - $weight_width - 2 * $macro_halo_x}]
stop_on {$gap < $row_min_width && $column_bottom < $scale_bottom + $scale_height + $macro_halo_y} \
  "rows between the scale macro and the weight columns are $gap um wide"

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# HOLD BUFFER ROOM
# Each macro input needs about five hold buffers. Global placement fills a
# strip along the pin edge of each column and of the scale macro only thinly,
# and the strips are removed before legalisation, which would keep them empty.
# They begin past the endcaps at the row ends.
set endcap_room [expr {5 * $site_width}]
set west_strip [expr {$core_left + $weight_width + $macro_halo_x + $endcap_room}]
set east_strip [expr {$core_right - $weight_width - $macro_halo_x - $endcap_room}]
set scale_strip [expr {$scale_left + $scale_width + $macro_halo_x + $endcap_room}]
create_blockage -region [list $west_strip $column_bottom [expr {$west_strip + $hold_strip_width}] $column_top] \
  -max_density $hold_strip_density
create_blockage -region [list [expr {$east_strip - $hold_strip_width}] $column_bottom $east_strip $column_top] \
  -max_density $hold_strip_density
create_blockage -region [list $scale_strip $scale_bottom [expr {$scale_strip + $hold_strip_width}] \
  [expr {$scale_bottom + $scale_height}]] -max_density $hold_strip_density

# PINS
# Weight rows enter on the north edge over the middle of the partition. On the
# south edge the pins stay as near the centre as the scale macro allows, so
# that the farthest channel stage of a half is no further away than planned:
# the broadcast, clock, reset, scan enable and scan inputs just west of the
# macro, and the results and scan outputs just east of it.
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set pin_pitch [expr {$pin_spacing_tracks * 0.048}]
set west_pins [port_names bc_* clk rst_n scan_en scan_in*]
set east_pins [port_names pr_* scan_out*]
set west_end [expr {$scale_left - $macro_halo_x}]
set west_start [expr {$west_end - [llength $west_pins] * $pin_pitch - 2}]
set east_start [expr {$scale_left + $scale_width + $macro_halo_x}]
set east_end [expr {$east_start + [llength $east_pins] * $pin_pitch + 2}]
set north_west [expr {$centre_x - $north_pin_span / 2}]
set north_east [expr {$centre_x + $north_pin_span / 2}]
set_io_pin_constraint -region top:$north_west-$north_east -pin_names [port_names wl_*]
set_io_pin_constraint -region bottom:$west_start-$west_end -pin_names $west_pins
set_io_pin_constraint -region bottom:$east_start-$east_end -pin_names $east_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
