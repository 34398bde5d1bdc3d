source flow/lib/start.tcl
open_stage 2_floorplan

# FIRST PLACEMENT
# A placement without timing gives the flops the places that the scan chains
# are stitched by.
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding

# SPARE CELLS
# Placed once the first placement has spread the logic, ahead of scan
# stitching, which takes the spare flops into the chains.
if {[info exists spare_regions]} {
  source flow/lib/spares.tcl
}

# SCAN CHAINS
source flow/lib/scan_stitch.tcl

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# REPAIR
# Long wires (the top's channel hops run up to 250 um) and slow edges are
# buffered here, ahead of timing at placement. New buffers join no fence.
estimate_parasitics -placement
repair_design

# CHECKS
# The stage fails on an unconstrained endpoint, a macro or tap that is placed
# illegally and a supply net that is not joined up.
check_constraints $results/3_1_global_check_setup.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/3_1_global_grid_$net.txt
}
check_fixed_placement $results/3_1_global_fixed_cells.txt
report_design_area

save_stage 3_1_global
write_verilog -remove_cells [list $tap_master] $results/3_1_global.v
