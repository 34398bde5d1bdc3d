# DESIGN
set design mxu_part
set sdc_file constraints/mxu_part.sdc
set extra_lefs {}
set extra_liberty {}

# FLOORPLAN
# The height follows from the top's outline.
source flow/mxu_top/outline.tcl
set core_margin 1.08                ;# four rows on every side
set core_utilisation 0.52           ;# cells, taps and macros over the core
set site asap7sc7p5t
set macro_halo_x 1.08               ;# cell-free margin at a macro's sides
set macro_halo_y 0.54               ;# and at its top and bottom
set macro_gap_y 0.96                ;# between the macros of a column, for wires to a pin at a bottom edge
set hold_strip_width 3.0            ;# room for hold buffers at macro pins
set hold_strip_density 20           ;# percent that placement may fill there
set north_pin_span 60.0             ;# weight-row pins, centred on the north edge
set pin_spacing_tracks 4

# TAPS AND FILL
set tap_master TAPCELL_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_distance 25
set row_min_width 14.0              ;# shorter row pieces beside macros get no tap

# ROUTING
# Nothing above M6, where the top's straps run. The adjustments take a share
# of each layer's tracks away from global routing: M2 loses the most to pin
# access and the rails' vias, and M5 and M6 to the straps.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M4 M5}              ;# horizontal, vertical
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}

# POWER GRID
# Straps: layer, width, spacing, pitch, offset, cut pitch of the vias from
# the layer below (0 for the default arrays). The top joins the M6 straps
# from its M7 straps. The SRAMs' M4 rails meet the M5 straps that cross them.
set grid_pin_layers {M6}
set grid_starts_with GROUND
set grid_straps {
  {M5 0.12 0.072 5.4 0.300 0}
  {M6 0.288 0.096 5.4 0.513 0}
}
set grid_macros [list [list {fakeram7_128x64 fakeram7_64x256} \
  [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] {M4 M5} 0]]

# SCAN
# Chains of each clock: clock port, chains, first bit of scan_in and scan_out.
set scan_enable_port scan_en
set scan_tie_master TIELOx1_ASAP7_75t_L
set scan_tie_group 16               ;# flops whose SI share one tie cell
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {{clk 16 0}}
set scan_chain_limit 300
set scan_sync_first_stage *first_stage*
set scan_group_by_branch 1           ;# a chain's flops gate by gate
set after_scan_swap {}

# PLACEMENT
set place_density 0.62
set place_padding 1                 ;# sites left free beside each cell

# CLOCK TREE
# The tree's skew is bounded, or the builder spends it on timing. The SRAMs'
# clock pins are hung on the register tree after it is built.
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_max_skew 30                 ;# ps
set sram_clock_pin clk
set sram_clock_lead 40              ;# ps before the registers' mean, fast corner
set sram_clock_lead_limit 75        ;# ps at the slow corner
set sram_clock_driver BUFx12f_ASAP7_75t_L
set macro_clock_pins {*/clk}

# REPAIR
# Margins for routing and for flat timing at the top, which read hold in a
# block 4 to 6 ps worse than the block alone.
set setup_margin 25                 ;# ps
set hold_margin 10                  ;# ps

# Hold is repaired behind the tree and on the extracted wires, not at global
# route: there the estimates padded paths that extraction then showed with
# over 50 ps of hold slack, such as the scale SRAM's outputs.
set route_hold_repair 0

# Hold repair may use the delay cells, which give a path its hold delay with
# a fraction of the buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SCAN INPUTS
# The routed partition up to 5_3_eco was built with a minimum delay of 0 at
# the scan inputs. The stages that open the designs before it read that
# budget (the constraints' scan_input_min), so that they rebuild the same
# layout, and 5_4_repair gives the first flop of each chain the delay cell it
# needs for the constraints' own budget, on sign-off's extraction, and
# repairs nothing else. The top is laid out against the views of that
# layout before the repair (the Makefile's PART_LAYOUT_VIEWS).
set scan_input_min_before {
  netlist 0 2_floorplan 0 3_1_global 0 3_2_detail 0 4_cts 0 5_1_global_route 0 5_2_route 0
}
set repair_hold_from {scan_in*}
set finish_from 5_4_repair
