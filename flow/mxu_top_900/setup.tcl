source flow/mxu_top/setup.tcl
set sdc_file constraints/mxu_top_900.sdc

# REPAIR
# The core logic that only the ring-to-core crossing reaches is taken off
# the ring registers' hold chains, where it lost 830 ps on release 1.2.
set after_hold_repair {flow/lib/crossing_loads.tcl}

# SPARE CELLS
# The partitions' mix, over the top's own logic: the centre fence in tiles
# of about 21 um, six groups, and one group in each channel stage's fence.
set spare_regions {centre u_north_west u_north_east u_south_west u_south_east}
set spare_pitch 21.0
set spare_groups 10
set spare_group_width 4.0
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_clock_port clk
set spare_mix {
  SDFHx1_ASAP7_75t_L 2 OR4x1_ASAP7_75t_L 1 AND4x1_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 2
  AO21x1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 2 NOR3x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
}
