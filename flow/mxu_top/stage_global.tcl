source flow/lib/start.tcl
open_stage 2_floorplan
set_dont_use $place_dont_use

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin. The buffers
# join no fence.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The scan ties' nets are left unbuffered, since stitching replaces them.
set_dont_touch [get_nets scan_tie_net_*]
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# REPAIR
# Channel hops run up to 250 um, so their wires are buffered here, ahead of
# timing at placement. The new buffers join no fence and stand in the
# channels.
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets scan_tie_net_*]

# CHECKS
source flow/mxu_top/check_setup.tcl
check_top_setup $results/3_1_global_check_setup.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/3_1_global_grid_$net.txt
}
check_fixed_placement $results/3_1_global_fixed_cells.txt
report_design_area

save_stage 3_1_global
write_verilog -remove_cells [list $tap_master] $results/3_1_global.v
