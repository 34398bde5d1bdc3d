# ROUTING TRACKS
# Each track lies half a wire width in from the origin, so that wire edges fall
# on the layer's grid. Macros are placed on a multiple of 2.16 um, where the
# rows and the M4 tracks meet, so their M4 pins sit on tracks.
foreach {layer pitch offset} {
  M1 0.036 0.009
  M3 0.036 0.009
  M4 0.048 0.012
  M5 0.048 0.012
  M6 0.064 0.016
  M7 0.064 0.016
} {
  if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }
}

# M2 carries six tracks in each 0.27 um row, clear of the rails at its edges.
for {set track 0} {$track < 6} {incr track} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {0.045 + 0.036 * $track}] -y_pitch 0.27
}
