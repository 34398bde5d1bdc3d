set level $::env(FLOW_LEVEL)
set results $::env(RESULTS)
set_thread_count $::env(FLOW_THREADS)

# LEVEL SETTINGS
source flow/$level/setup.tcl

# TIMING VIEWS
# Stages behind the clock tree load the slow and the fast corner, so that
# repair sees setup and hold at once. The SRAMs have one view for both, and
# a block has one view a corner.
proc corner_liberty {corner} {
  global extra_liberty
  set cells $::env(CELL_LIBERTY)
  set blocks $extra_liberty
  if {$corner eq "fast"} {
    set cells [string map {_SS_ _FF_} $cells]
    set blocks [string map {_slow.lib _fast.lib} $blocks]
  }
  concat $cells $::env(MACRO_LIBERTY) $blocks
}

if {[info exists flow_corners]} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [corner_liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_liberty slow] {
    read_liberty $lib
  }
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

  # Behind the tree the port budgets count from the registers' mean clock
  # arrival, which the constraints measure when this is set.
  if {[regexp {^[4-9]_|^final$} $name]} {
    set ::clock_tree_built 1
  }
  # A level whose layout was built with another scan-input budget than its
  # constraints' names the stages that rebuild it (scan_input_min_before).
  global scan_input_min_before
  unset -nocomplain ::scan_input_min_layout
  if {[info exists scan_input_min_before] && [dict exists $scan_input_min_before $name]} {
    set ::scan_input_min_layout [dict get $scan_input_min_before $name]
  }
  read_sdc $sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Settings and commands of the layout tool's own, from the tool layer.
  source $::env(LAYOUT_HOOKS)
  if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
    eval $::env(LAYOUT_TOOL_SETTINGS)
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
  if {$name ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
}

# Hold repair. A level may free delay cells for it alone, since other repairs
# would take them as small buffers, and may let it add more than the default
# share of buffers.
proc repair_hold {} {
  global hold_margin hold_cells hold_buffer_percent
  set options [list -hold -hold_margin $hold_margin]
  if {[info exists hold_buffer_percent]} {
    lappend options -max_buffer_percent $hold_buffer_percent
  }
  if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing {*}$options
  if {[info exists hold_cells]} {
    set_dont_use $hold_cells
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

# Violations in a report of the router.
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# The constraint check fails the stage on any finding: an unconstrained
# endpoint, an input without a delay, a clock missing.
proc check_constraints {file} {
  check_setup -verbose > $file
  stop_on {[file size $file] > 0} "check_setup found faults in the constraints, see [file tail $file]"
}

# Fixed cells (macros, taps and endcaps) must be legal from the floorplan on,
# while standard cells are legal only after detailed placement. The placement
# checker's report stops at 10,000 faults, which the unplaced cells alone
# exceed, and an unplaced cell at the origin overlaps the endcap there. So
# the fixed cells are checked here: macros inside the die and on the
# manufacturing grid, other cells on a row site in the row's orientation, and
# no two fixed cells overlapping.
proc check_fixed_placement {file} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set rows [dict create]
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set box [$row getBBox]
    dict lappend rows [lindex $origin 1] [list [lindex $origin 0] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient]]
  }
  set mirrored {R0 MY MY R0 MX R180 R180 MX}

  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    lappend boxes [list $x $y [$box xMax] [$box yMax] $name]
    if {[[$inst getMaster] isBlock]} {
      if {$x < [$die xMin] || $y < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name outside the die"
      }
      if {$x % $grid || $y % $grid} {
        lappend faults "$name off the manufacturing grid"
      }
      continue
    }
    set on_site 0
    if {[dict exists $rows $y]} {
      foreach row [dict get $rows $y] {
        lassign $row left right site orient
        if {$x >= $left && [$box xMax] <= $right && ($x - $left) % $site == 0
            && [$inst getOrient] in [list $orient [dict get $mirrored $orient]]} {
          set on_site 1
          break
        }
      }
    }
    if {!$on_site} {
      lappend faults "$name off the row sites"
    }
  }

  # Overlaps, by a sweep from west to east
  set open {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 y0 x1 y1 name
    set still_open {}
    foreach other $open {
      lassign $other ox0 oy0 ox1 oy1 other_name
      if {$ox1 <= $x0} {
        continue
      }
      lappend still_open $other
      if {$oy0 < $y1 && $y0 < $oy1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    set open [lappend still_open $box]
  }

  set report [open $file w]
  puts $report "fixed_cells [llength $boxes]"
  puts $report "faults [llength $faults]"
  foreach fault $faults {
    puts $report "  $fault"
  }
  close $report
  stop_on {[llength $faults] > 0} "[llength $faults] fixed cells are placed illegally: [lrange $faults 0 4]"
}
