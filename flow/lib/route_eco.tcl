set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 5_2_route

# REPAIR ON EXTRACTED WIRES
# The level's own changes to the routed design.
source flow/$level/eco.tcl

# The repair routes what it changes, and no violation may be left.
detailed_route -check_only -output_drc $results/5_3_eco_drc.rpt
save_stage 5_3_eco
set violations [route_violations $results/5_3_eco_drc.rpt]
puts "Router violations: $violations"
stop_on {$violations > 0} "$violations violations after the repair, see 5_3_eco_drc.rpt"

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
source flow/lib/timing_report.tcl
write_timing_report $results/5_3_eco_timing.txt
