set block [ord::get_db_block]
set db [ord::get_db]

# The swap keeps each flop's name, clock, data and output, and adds SE on the
# scan enable. SI is tied low until the chains are stitched after the first
# global placement. A flop has a scan twin of the same drive and flavour
# (DFFHQNx2 of LVT becomes SDFHx2 of LVT), rising or falling.
set enable_net [$block findNet $scan_enable_port]
stop_on {$enable_net eq "NULL"} "no net on the scan enable port $scan_enable_port"
set tie_master [$db findMaster $scan_tie_master]

set rising 0
set falling 0
set without_twin {}
set tie_net NULL
set flops [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]]
foreach name $flops {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend without_twin "$name $master_name"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    lappend without_twin "$name $master_name"
    continue
  }

  # Remake the instance on the twin, because swapMaster needs equal pins.
  # It keeps its group (a fence), its place and its status.
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net

  # One tie cell serves a group of flops in name order, which placement
  # keeps near each other.
  if {($rising + $falling) % $scan_tie_group == 0} {
    set tie_index [expr {($rising + $falling) / $scan_tie_group}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    set tie_net [odb::dbNet_create $block scan_tie_net_$tie_index]
    [$tie findITerm L] connect $tie_net
  }
  [$inst findITerm SI] connect $tie_net

  if {$edge eq "H"} {
    incr rising
  } else {
    incr falling
  }
}

# REPORT
set report [open $results/scan_swap.txt w]
puts $report "rising_edge_scan_flops $rising"
puts $report "falling_edge_scan_flops $falling"
puts $report "flops_without_scan_twin [llength $without_twin]"
foreach line $without_twin {
  puts $report "  $line"
}
close $report
puts "Scan swap: $rising rising, $falling falling, [llength $without_twin] without a twin"
