source flow/mxu_top/setup.tcl
set sdc_file constraints/mxu_top_900.sdc

# SPARE CELLS
# The partitions' mix, over the top's own logic: the centre fence in tiles
# of about 21 um, six groups, and one group in each channel stage's fence.
set spare_regions {centre u_north_west u_north_east u_south_west u_south_east}
set spare_pitch 21.0
set spare_groups 10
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
# The first grade top left 296 clock pins in the centre over the 60 ps
# slew limit at TT (86 ps), on leaves of 23 sinks with about 140 um of wire,
# so the gates' and regions' trees take smaller clusters.
set cts_options {-sink_clustering_size 12 -sink_clustering_max_diameter 20}

# REPAIR
# Two scan links into the south-west stage ended 16 ps over the 320 ps slew
# limit at SS once extracted, so repair at global route keeps a margin.
set design_repair_options {-slew_margin 10}

# REPAIR ON SIGN-OFF'S EXTRACTION
# The router's extraction read a delay cell's 126 um wire at 14.2 fF where
# sign-off's reads 18.6 (slew 278 against 367 ps at SS), and hold at FF 6 ps
# better, so the top is timed again on sign-off's extraction before fill.
set finish_from 5_4_repair
