# The shared grid reaches M9 here. The partitions obstruct M1 to M6, so
# pdngen keeps the rails and the M5 and M6 straps to the channels and the
# centre, and M7 crosses the whole die.
source flow/lib/grid.tcl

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
