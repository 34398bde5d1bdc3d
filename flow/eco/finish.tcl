set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 6_2_repair

# FILL
# Only the gaps left beside the new cells are open.
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose -report_file_name $results/final_placement.txt

save_stage final
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results/final.v
