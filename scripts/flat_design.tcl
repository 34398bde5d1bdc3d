# Flat timing of both levels in one mode (FLAT_MODE), at the slow and the
# fast corner, on each level's extracted parasitics. The partitions are
# linked as their own netlist, so paths across their edge are timed through
# to their registers.
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# INPUTS
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set sdc_file $::env(FLAT_SDC)
set corner_liberty [dict create \
  slow [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] \
  fast [concat [string map {_SS_ _FF_} $::env(CELL_LIBERTY)] $::env(MACRO_LIBERTY)]]

# The corners of this session. With one alone, the port budgets' reference
# register lies at that corner's mean arrival, as in sign-off.
set flat_corners {slow fast}
if {[info exists ::env(FLAT_CORNERS)] && $::env(FLAT_CORNERS) ne ""} {
  set flat_corners $::env(FLAT_CORNERS)
}
set corner_liberty [dict filter $corner_liberty script {corner files} {expr {$corner in $flat_corners}}]
foreach file [concat $top_netlist $part_netlist $top_spef $part_spef $sdc_file {*}[dict values $corner_liberty]] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# DESIGN
# Only the cells' and SRAMs' Liberty is read, so that each mxu_part
# instance links to the partition's netlist and not to its view.
define_corners {*}$flat_corners
dict for {corner files} $corner_liberty {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design mxu_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mxu_part" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  fail "expected 8 partitions, found [llength $partitions]"
}

# PARASITICS
# One extraction serves both corners. The partition's file is read once for
# each copy, under its instance.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $part_spef
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, here over
# both levels' registers. The SRAMs have a typical view only and get the
# partition's derates.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source constraints/sram_derates.sdc

# Every driver with loads must carry parasitics, or its timing would rest on
# a wire of no length. Outputs that drive nothing (spare adder outputs, unread
# SRAM bits) have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "no parasitic annotation report"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated drivers with loads have no parasitics"
}

