# Parasitics of the routed design for timing outside the flow. The kit has
# one set of extraction rules, so one file serves both corners.
source flow/lib/start.tcl
open_stage final

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
