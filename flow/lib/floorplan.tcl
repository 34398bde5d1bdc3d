source flow/lib/start.tcl
open_stage netlist

# FLOORPLAN
# Die, rows, tracks, macros, pins and taps come from the level.
source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER GRID
# A level whose grid needs more than the shared one keeps its own.
if {[file exists flow/$level/grid.tcl]} {
  source flow/$level/grid.tcl
} else {
  source flow/lib/grid.tcl
}

# SCAN FLOPS
source flow/lib/scan_swap.tcl
global_connect

# LEVEL STEPS AFTER THE SWAP
foreach script $after_scan_swap {
  source $script
}

# CHECKS
report_design_area
check_fixed_placement $results/2_floorplan_fixed_cells.txt
check_constraints $results/2_floorplan_check_setup.txt

save_stage 2_floorplan
