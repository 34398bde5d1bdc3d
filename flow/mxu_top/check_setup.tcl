# Constraint check of the top, which fails the stage on any finding but two.
# Until the chains are stitched, the partitions' scan outputs have no arcs in
# their views, so the top's scan_out ports are unconstrained. The reset pins
# are asynchronous and bounded only by set_max_delay, so they have no input
# delay, and their synchronisers' first stages count as unconstrained.
proc check_top_setup {file} {
  check_setup -verbose > $file
  set channel [open $file]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel

  set accepted_ports {rst_n ring_rst_n}
  set accepted_pins {u_reset_sync.first_stage$_DFF_P_/D u_ring_reset_sync.first_stage$_DFF_P_/D}
  set faults {}
  set accepted 0
  foreach line $lines {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (is|are) [0-9]+ } $item]} {
      continue
    }
    if {[regexp {^scan_out\[[0-9]+\]$} $item] || $item in $accepted_ports || $item in $accepted_pins} {
      incr accepted
      continue
    }
    lappend faults $item
  }
  puts "Constraint check: $accepted findings accepted (scan outputs, reset pins), [llength $faults] faults"
  stop_on {[llength $faults] > 0} "check_setup found faults in the constraints, such as [lrange $faults 0 4], see [file tail $file]"
}
