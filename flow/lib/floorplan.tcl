source flow/lib/start.tcl
open_stage netlist

# FLOORPLAN
# Die, rows, tracks, macros, pins and taps come from the level.
source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER GRID
source flow/lib/grid.tcl

# SCAN FLOPS
source flow/lib/scan_swap.tcl
global_connect

# CHECKS
report_design_area
check_fixed_placement $results/2_floorplan_fixed_cells.txt
check_setup -verbose > $results/2_floorplan_check_setup.txt
stop_on {[file size $results/2_floorplan_check_setup.txt] > 0} \
  "check_setup found faults in the constraints, see 2_floorplan_check_setup.txt"

save_stage 2_floorplan
