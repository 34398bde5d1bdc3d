set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 5_1_global_route

# DETAILED ROUTE
detailed_route -output_drc $results/5_2_route_drc.rpt -verbose 1

# The stage fails on any violation that the router leaves, after the
# design is written for a look.
save_stage 5_2_route
set violations [route_violations $results/5_2_route_drc.rpt]
puts "Router violations: $violations"
stop_on {$violations > 0} "the router left $violations violations, see 5_2_route_drc.rpt"
