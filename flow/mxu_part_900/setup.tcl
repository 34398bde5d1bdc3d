source flow/mxu_part/setup.tcl
set sdc_file constraints/mxu_part_900.sdc

# SPARE CELLS
# One group at the middle of each tile of about 21 um over the datapath
# between the SRAM columns and beside the scale SRAM, and under the SRAM
# columns: 20 groups. The mix is that of release 1.2's change, which took 26
# cells at one place, so that two neighbouring groups cover such a change.
set spare_regions {
  {19.0 48.5 84.5 128.2}
  {1.1 1.1 34.0 38.4}
  {69.4 1.1 102.4 38.4}
}
set spare_pitch 21.0
set spare_groups 20
set spare_group_width 4.0
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_clock_port clk
set spare_mix {
  SDFHx1_ASAP7_75t_L 2 OR4x1_ASAP7_75t_L 1 AND4x1_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 2
  AO21x1_ASAP7_75t_L 2 OA21x2_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 2 NOR3x1_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
}

# CLOCK TREE
# Two SRAM clock leads grew by up to 6 ps from the tree to the routed
# partition on release 1.2 and passed the 75 ps bound at SS, so the tree
# keeps 10 ps from it.
set sram_clock_lead_limit 65
