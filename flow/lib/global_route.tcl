set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 4_cts

# GLOBAL ROUTE
# Each layer keeps the share of its tracks that the level gives it; the
# congestion report shows where they run short.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose

# REPAIR ON THE ROUTES
# Cells that repair adds or moves are routed again at the end of the edits.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}[expr {[info exists design_repair_options] ? $design_repair_options : {}}]
repair_timing -setup -setup_margin $setup_margin
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_hold
}
detailed_placement
check_placement -verbose -report_file_name $results/5_1_global_route_placement.txt
global_route -end_incremental -congestion_report_file $results/5_1_congestion_final.rpt

save_stage 5_1_global_route

# REPORTS
estimate_parasitics -global_routing
source flow/lib/timing_report.tcl
write_timing_report $results/5_1_global_route_timing.txt
write_clock_report $results/5_1_global_route_clock.txt $macro_clock_pins
