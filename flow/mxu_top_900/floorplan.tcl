source flow/mxu_top/floorplan.tcl

# RELEASE 1.2'S PINS
# The grade drops in where release 1.2 stands, so every signal pin goes back
# to release 1.2's place, from a table of its routed top
# (scripts/pin_table.py), once the pin placer has run.
set table [open flow/mxu_top_900/pins_release_1.2.tsv]
set placed 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table
puts "Pins placed as in release 1.2: $placed"
stop_on {$placed == 0} "no pins in flow/mxu_top_900/pins_release_1.2.tsv"
