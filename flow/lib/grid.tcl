# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 over every row, and the level's straps above them.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [lindex $grid_straps 0 0]]
for {set index 1} {$index < [llength $grid_straps]} {incr index} {
  add_pdn_connect -grid core -layers [list [lindex $grid_straps $index-1 0] [lindex $grid_straps $index 0]]
}

# MACRO GRID
# The SRAMs' supply rails run on M4 and meet the M5 straps that cross them.
if {[llength $grid_macro_cells]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $grid_macro_cells \
    -halo $grid_macro_halo -grid_over_boundary
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
