source flow/lib/start.tcl
open_stage 3_1_global

# DETAILED PLACEMENT
# Partial blockages steer global placement only. The legaliser would treat
# them as full ones, so they go first.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $results/3_2_detail_placement.txt

save_stage 3_2_detail
write_verilog -remove_cells [list $tap_master] $results/3_2_detail.v

# TIMING AT PLACEMENT
# Wires are estimated from the placement and clocks are ideal.
estimate_parasitics -placement
source flow/lib/timing_report.tcl
write_timing_report $results/3_2_detail_timing.txt
