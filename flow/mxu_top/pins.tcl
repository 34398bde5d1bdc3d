proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc bit_names {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set centre_x [expr {($centre_left + $centre_right) / 2}]

# WEIGHTS, NORTH EDGE
# 259 pins need about 25 um at two M5 tracks, more than the centre gives once
# its straps take their tracks. They spread over 60 um, each half of the bus
# on the side of its partitions.
set weight_west [expr {$centre_x - $weight_pin_span / 2}]
set weight_east [expr {$centre_x + $weight_pin_span / 2}]
set_io_pin_constraint -region top:$weight_west-[expr {$centre_x - 1}] \
  -pin_names [bit_names wt_data 0 127]
set_io_pin_constraint -region top:[expr {$centre_x - 1}]-[expr {$centre_x + 1}] \
  -pin_names {wt_valid wt_ready wt_last}
set_io_pin_constraint -region top:[expr {$centre_x + 1}]-$weight_east \
  -pin_names [bit_names wt_data 128 255]

# ACTIVATIONS, RESULTS AND THE TOP'S CHAINS, SOUTH EDGE
# All 177 pins stay under the centre region: about 17 um at two M5 tracks,
# and 2.5 um more for the M5 straps that they keep clear of.
set south_inset 0.3
set scan_half_span 3.2
set_io_pin_constraint -region bottom:[expr {$centre_left + $south_inset}]-[expr {$centre_x - $scan_half_span}] \
  -pin_names [port_names act_*]
set_io_pin_constraint -region bottom:[expr {$centre_x - $scan_half_span}]-[expr {$centre_x + $scan_half_span}] \
  -pin_names [concat [bit_names scan_in 128 148] [bit_names scan_out 128 148]]
set_io_pin_constraint -region bottom:[expr {$centre_x + $scan_half_span}]-[expr {$centre_right - $south_inset}] \
  -pin_names [port_names res_*]

# PARTITION CHAINS, SOUTH EDGE BELOW EACH PARTITION
foreach name $part_names x $part_x {
  regexp {([0-9]+)$} $name -> index
  set low [expr {16 * $index}]
  set high [expr {$low + 15}]
  set_io_pin_constraint -region bottom:$x-[expr {$x + $part_width}] \
    -pin_names [concat [bit_names scan_in $low $high] [bit_names scan_out $low $high]]
}

# RING, CLOCKS, RESETS AND TEST CONTROLS, WEST EDGE
# The ring's wires run east in the north channel, and the clock, reset and
# test controls in the south channel.
set_io_pin_constraint -region left:$part_top-$die_height \
  -pin_names [port_names ring_in_* ring_out_*]
set_io_pin_constraint -region left:[expr {$part_top - 20}]-$part_top \
  -pin_names {ring_clk ring_rst_n}
set_io_pin_constraint -region left:0-$part_bottom \
  -pin_names {clk rst_n scan_en scan_mode}

# STRAPS AT THE EDGES
# The grid, which is built after the pins, runs its vertical straps to both
# long edges. Pins on their layer keep clear of each pair of straps.
set strap_clearance 0.1
set excluded {}
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  if {$layer ne [lindex $pin_layers 1]} {
    continue
  }
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    set low [expr {max(0.0, $x - $strap_clearance)}]
    set high [expr {min($die_width, $x + 2 * $width + $spacing + $strap_clearance)}]
    lappend excluded -exclude top:$low-$high -exclude bottom:$low-$high
  }
}

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -corner_avoidance 1 -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$excluded
