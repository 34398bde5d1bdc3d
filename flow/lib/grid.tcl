# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 over every row, and the level's straps above them.
define_pdn_grid -name core -voltage_domains CORE -starts_with $grid_starts_with -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# A strap with a cut pitch gets it on the vias from the layer below, where
# the default arrays break the cut spacing rules (from M6 up).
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

# MACRO GRIDS
# Each joins the macros' own supply pins to the straps that cross them:
# cells, halo, layers, cut pitch.
set macro_grid 0
foreach entry $grid_macros {
  lassign $entry cells halo layers cut_pitch
  set name macros_[incr macro_grid]
  if {[llength $halo]} {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo -grid_over_boundary
  } else {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -grid_over_boundary
  }
  if {$cut_pitch > 0} {
    add_pdn_connect -grid $name -layers $layers -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid $name -layers $layers
  }
}

pdngen
