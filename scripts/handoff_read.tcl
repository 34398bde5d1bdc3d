# Reads the hand-off set of one level at one corner in one mode, in a plain
# timer session without the sign-off installation, and times the level from
# it alone. The top is linked to the partition's hand-off abstract and
# Liberty view. Each level's session also reads the other level's view of
# the same corner, so that every LEF and Liberty file is read once.
set handoff $::env(HANDOFF_DIR)
set level $::env(READ_LEVEL)
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set report_file $::env(READ_REPORT)
set other [dict get {mxu_part mxu_top mxu_top mxu_part} $level]

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc need {file} {
  if {![file readable $file]} {
    fail "no file $file in the hand-off set"
  }
  return $file
}

# KIT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set cell_liberty $::env(CELL_LIBERTY)
if {$corner eq "typical"} {
  set cell_liberty [string map {_SS_ _TT_} $cell_liberty]
} elseif {$corner eq "fast"} {
  set cell_liberty [string map {_SS_ _FF_} $cell_liberty]
}
foreach lib [concat $cell_liberty $::env(MACRO_LIBERTY)] {
  read_liberty $lib
}

# HAND-OFF SET
read_lef [need $handoff/$other/$other.lef]
read_liberty [need $handoff/$other/${other}_$corner.lib]
read_verilog [need $handoff/$level/$level.v]
link_design $level
read_spef [need $handoff/$level/${level}_$corner.spef]
read_sdc [need $handoff/$level/${level}_${mode}_$corner.sdc]

# TIMING
set report [open $report_file w]
puts $report [format "%s %s %s setup_ps %.1f hold_ps %.1f" $level $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
