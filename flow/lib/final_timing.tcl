# Timing of the routed design in one mode (SIGNOFF_MODE, which the
# constraints read), at the slow and the fast corner, on extracted wires.
set flow_corners {slow fast}
source flow/lib/start.tcl
set mode $::env(SIGNOFF_MODE)
open_stage final

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

source flow/lib/timing_report.tcl
write_timing_report $results/final_timing_$mode.txt
write_clock_report $results/final_clock_$mode.txt $macro_clock_pins
