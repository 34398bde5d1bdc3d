set level $::env(FLOW_LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(FLOW_THREADS)

# LEVEL SETTINGS
source flow/$level/setup.tcl

# TIMING VIEWS
foreach lib [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY) $extra_liberty] {
  read_liberty $lib
}

# Open the design of a stage, or the netlist before the first, with its
# constraints and wire values.
proc open_stage {name} {
  global results design sdc_file extra_lefs signal_layers clock_layers
  if {$name eq "netlist"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $extra_lefs] {
      read_lef $lef
    }
    read_verilog $results/synth.v
    link_design $design
  } else {
    read_db $results/$name.odb
  }
  read_sdc $sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(LAYOUT_DONT_USE)
  if {$name ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Fail the stage on an error report, after the report is written.
proc stop_on {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "Error: $message"
    exit 1
  }
}

# Check placement, and fail only where a fixed cell (a macro, tap or endcap)
# is at fault, since standard cells are legal only after detailed placement.
proc check_fixed_placement {file} {
  set block [ord::get_db_block]
  file delete $file
  catch {check_placement -report_file_name $file}
  if {![file exists $file]} {
    return
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set faults {}
  foreach {match name} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $text] {
    set inst [$block findInst [string map {\\\\ \\} $name]]
    if {$inst ne "NULL" && [$inst isFixed]} {
      lappend faults [$inst getName]
    }
  }
  stop_on {[llength $faults] > 0} "[llength $faults] fixed cells are placed illegally: [lrange $faults 0 9]"
}
