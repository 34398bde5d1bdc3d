source flow/lib/start.tcl
open_stage 2_floorplan

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# CHECKS
# The stage fails on an unconstrained endpoint, a macro or tap that is placed
# illegally and a supply net that is not joined up.
estimate_parasitics -placement
check_setup -verbose > $results/3_1_global_check_setup.txt
stop_on {[file size $results/3_1_global_check_setup.txt] > 0} \
  "check_setup found faults in the constraints, see 3_1_global_check_setup.txt"
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/3_1_global_grid_$net.txt
}
check_fixed_placement $results/3_1_global_fixed_cells.txt
report_design_area

save_stage 3_1_global
write_verilog -remove_cells [list $tap_master] $results/3_1_global.v
