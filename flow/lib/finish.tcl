set flow_corners {slow fast}
source flow/lib/start.tcl
# A level may add a stage of its own after the repair on extracted wires. A
# side stage may finish another design under another name (FINISH_FROM,
# FINISH_TO).
if {![info exists finish_from]} {
  set finish_from 5_3_eco
}
set finish_to final
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
  set finish_to $::env(FINISH_TO)
}
open_stage $finish_from

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run on.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/${finish_to}_placement.txt

save_stage $finish_to
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results/$finish_to.v
