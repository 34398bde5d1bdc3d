# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 straps are those of the partition, and pdngen
# keeps them to the channels and the centre, since the partitions obstruct
# M1 to M6. M7 crosses the whole die, and M8 and M9 carry power alone. The
# M9 straps, which the pads land on, are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The default via arrays from M6 up break the deck's cut spacing, so those
# connections get their own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset cut_pitch
  if {$cut_pitch > 0} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# PARTITIONS
# Each partition's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mxu_part} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $grid_part_cut_pitch

pdngen

# FEED POINTS
# Each rail is fed by pads at a 50 um pitch on its M9 straps. A pad is taken
# to cover 16 um of the strap, so it feeds the strap at five points.
set pad_rows [expr {int($die_height / $pad_pitch)}]
set first_row [expr {($die_height - ($pad_rows - 1) * $pad_pitch) / 2}]
set sources [open $results/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      for {set row 0} {$row < $pad_rows} {incr row} {
        set y [expr {$first_row + $row * $pad_pitch}]
        for {set point -2} {$point <= 2} {incr point} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $point * $pad_length / 4}]]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "Feed points on $net_name: [llength $points]"
}
close $sources
