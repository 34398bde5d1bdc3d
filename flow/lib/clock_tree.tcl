set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 3_2_detail

# CLOCK TREE
# The level builds its own tree, with its settings.
source flow/$level/clock.tcl

# TIMING BEHIND THE TREE
# The port budgets count from the tree's mean arrival, so the constraints
# are read again now that the tree stands. Setup is repaired at the slow
# corner and hold at both, each with some margin for routing.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose -report_file_name $results/4_cts_placement.txt

save_stage 4_cts

# REPORTS
estimate_parasitics -placement
source flow/lib/timing_report.tcl
write_timing_report $results/4_cts_timing.txt
write_clock_report $results/4_cts_clock.txt $macro_clock_pins
