set flow_corners {slow fast}
source flow/lib/start.tcl
# A level may add a stage of its own after the repair on extracted wires.
if {![info exists finish_from]} {
  set finish_from 5_3_eco
}
open_stage $finish_from

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run on.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/final_placement.txt

save_stage final
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results/final.v
