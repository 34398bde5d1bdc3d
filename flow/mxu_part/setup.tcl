# DESIGN
set design mxu_part
set sdc_file constraints/mxu_part.sdc
set extra_lefs {}
set extra_liberty {}

# FLOORPLAN
set die_height 137.16               ;# the top's partition row, 508 cell rows
set core_margin 1.08                ;# four rows on every side
set core_utilisation 0.52           ;# cells, taps and macros over the core
set site asap7sc7p5t
set macro_halo_x 1.08               ;# cell-free margin at a macro's sides
set macro_halo_y 0.54               ;# and at its top and bottom
set hold_strip_width 3.0            ;# room for hold buffers at macro pins
set hold_strip_density 20           ;# percent that placement may fill there
set north_pin_span 60.0             ;# weight-row pins, centred on the north edge
set pin_spacing_tracks 4

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0              ;# shorter row pieces beside macros get no tap

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M5}              ;# horizontal, vertical

# POWER GRID
# Straps: layer, width, spacing, pitch, offset. The top joins the M6 straps
# from its M7 straps.
set grid_pin_layers {M6}
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_macro_cells {fakeram7_128x64 fakeram7_64x256}
set grid_macro_halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

# SCAN
set scan_enable_port scan_en
set scan_tie_master TIELOx1_ASAP7_75t_L
set scan_tie_group 16               ;# flops whose SI share one tie cell

# PLACEMENT
set place_density 0.62
set place_padding 1                 ;# sites left free beside each cell
