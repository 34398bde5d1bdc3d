source flow/mxu_part/setup.tcl
set sdc_file constraints/mxu_part_900.sdc

# FLOORPLAN
# Release 1.2's outline, 103.464 x 129.33 um, whatever the grade's cell area:
# its own fits 6:1 only with one more row.
set outline_core_rows 471
set outline_core_width 101.304

# SPARE CELLS
# One group at the middle of each tile of about 21 um over the datapath
# between the SRAM columns and beside the scale SRAM, and under the SRAM
# columns: 20 groups. Two neighbouring groups hold every cell that release
# 1.2's change took at one place, with a tie-high for inputs held at one.
set spare_regions {
  {19.0 48.5 84.5 128.2}
  {1.1 1.1 34.0 38.4}
  {69.4 1.1 102.4 38.4}
}
set spare_pitch 21.0
set spare_groups 20
set spare_group_width 4.4
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_clock_port clk
set spare_mix {
  SDFHx1_ASAP7_75t_L 2 OR4x1_ASAP7_75t_L 2 AND4x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 NOR3x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1
  AND3x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1
  INVx2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1
}

# CLOCK TREE
# Two SRAM clock leads grew by up to 6 ps from the tree to the routed
# partition on release 1.2 and passed the 75 ps bound at SS, so the tree
# keeps 10 ps from it.
set sram_clock_lead_limit 65

# SCAN INPUTS
# The grade's layout is built with its constraints' scan-input budget from
# the start, and ends at 5_3_eco.
unset scan_input_min_before repair_hold_from finish_from
