set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' views come last.
foreach lib $::env(CELL_LIBERTY) {
  read_liberty $lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBERTY)]} {
  foreach lib $::env(SYNTH_EXTRA_LIBERTY) {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBERTY) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off's
# register pairing and the equivalence check both hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $results/synth_stages

# REPORTS
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_memories > $results/synth_memories.txt
report_self_check > $results/synth_self_check.txt
write_register_record $results/synth_registers.tsv

write_netlist $results/synth.v
