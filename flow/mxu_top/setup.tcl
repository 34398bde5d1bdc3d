# DESIGN
# The partitions are blocks, with the abstract and slow-corner view written
# from the placed partition.
set design mxu_top
set sdc_file constraints/mxu_top.sdc
set extra_lefs [list $::env(PART_LEF)]
set extra_liberty [list $::env(PART_LIBERTY)]

# FLOORPLAN
source flow/mxu_top/outline.tcl
set site asap7sc7p5t
set core_margin 0.0                 ;# rows reach the die's edge
set row_halo 0.54                   ;# rows kept off a partition's pin edges
set stage_utilisation 0.50          ;# a channel stage over its fence
set weight_pin_span 60.0            ;# weight pins, centred on the centre region
set pin_spacing_tracks 2

# TAPS AND FILL
set tap_master TAPCELL_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tap_distance 25
set row_min_width 10.0

# ROUTING
# M7 runs north and south over the partitions, so east-west wires stay in
# the channels. The clock trunks and the upper levels of the trees keep to
# M6 and M7. The congestion map of global routing shows the horizontal
# layers over capacity only at the channel stages, by two tracks at most,
# which detailed routing clears, and the vertical layers under 10% used, so
# the adjustments are the partition's.
set signal_layers M2-M7
set clock_layers M6-M7
set pin_layers {M4 M5}              ;# horizontal, vertical
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# POWER GRID
# Straps: layer, width, spacing, pitch, offset, cut pitch of the vias from
# the layer below (0 for the default arrays). The M9 straps, which the pads
# land on, are the top's supply pins, and each partition's M6 pins meet the
# M7 straps that cross it. The M6 offset keeps the channels' straps clear of
# the partitions' long edges. At 0.513 a pair lay across the south edge.
set grid_pin_layers {M9}
set grid_starts_with POWER
set grid_straps {
  {M5 0.12  0.072 5.4  0.300 0}
  {M6 0.288 0.096 5.4  2.700 0}
  {M7 0.544 2.156 5.4  2.700 0.078}
  {M8 1.6   3.8   10.8 2.000 0.078}
  {M9 1.6   23.4  50.0 12.50 0.114}
}
set grid_macros {{mxu_part {} {M6 M7} 0.078}}
set pad_pitch 50.0                  ;# each rail's pads on its M9 straps
set pad_length 16.0

# SCAN
set scan_enable_port scan_en
set scan_tie_master TIELOx1_ASAP7_75t_L
set scan_tie_group 16               ;# flops whose SI share one tie cell
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {{clk 20 128} {ring_clk 1 148}}
set scan_chain_limit 300
set scan_sync_first_stage *first_stage*
set scan_group_by_branch 1           ;# a chain's flops gate by gate
set after_scan_swap {flow/mxu_top/fences.tcl}

# PLACEMENT
set place_density 0.70
set place_padding 1                 ;# sites left free beside each cell

# CLOCK TREE
# Trunks run from the clock pins along the channels. Each channel stage, the
# centre and each partition hang on a tap of their own, and all are clocked
# at one time at the slow corner, a partition's registers the insertion
# delay of its view after its pin. The skew is bounded, or the builder
# spends it on timing.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_pitch 100.0               ;# um between trunk buffers
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_max_skew 30                 ;# ps
set tap_buffer BUFx8_ASAP7_75t_L
set tap_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set delay_buffer BUFx4f_ASAP7_75t_L
set tap_tolerance 10.0              ;# ps from the common time
set part_clock_pin clk
set macro_clock_pins {u_part*/clk}
set port_clock_gates {u_wt_port.u_data_gate.u_icg u_act_port.u_data_gate.u_icg}
set port_clock_lead 30              ;# ps before the registers' mean, fast corner
set port_clock_lead_limit 50        ;# ps at the slow corner, against 62.5 for port registers

# REPAIR
# The ring's scan links need about 270 ps of hold delay each at the fast
# corner, against its 300 ps hold uncertainty. Delay cells give that with
# far fewer cells than buffers, so hold repair may use them.
set setup_margin 25                 ;# ps
set hold_margin 12                  ;# ps, sign-off read hold 2 ps below the flow
set route_hold_repair 0             ;# behind the tree and on extracted wires only
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40          ;# of the cells, most of it on the ring
