source flow/lib/start.tcl
open_stage netlist

# FLOORPLAN
# Die, partitions, rows, taps and pins.
source flow/mxu_top/floorplan.tcl

# POWER GRID
source flow/mxu_top/grid.tcl

# SCAN FLOPS
source flow/lib/scan_swap.tcl
global_connect

# FENCES
source flow/mxu_top/fences.tcl

# CHECKS
report_design_area
check_fixed_placement $results/2_floorplan_fixed_cells.txt
source flow/mxu_top/check_setup.tcl
check_top_setup $results/2_floorplan_check_setup.txt

save_stage 2_floorplan
