set flow_corners {slow fast}
source flow/lib/start.tcl
open_stage 6_0_start
source flow/eco/place.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Routes of the nets that the change touches are brought up to date when
# the session ends.
global_route -start_incremental

# REGISTERS BY NAME
# Synthesis keeps the RTL's register names, with a suffix for the flop kind.
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name "" register]} {
    dict lappend register_of $register $inst
  }
}

proc register {name} {
  global register_of
  stop_on {![dict exists $register_of $name]} "no register $name in the routed top"
  set insts [dict get $register_of $name]
  stop_on {[llength $insts] != 1} "register $name has [llength $insts] flops"
  return [lindex $insts 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  stop_on {$net eq "NULL"} "[$inst getName]/$pin is not connected"
  return $net
}

# A signal of the wanted polarity, taken from a net or from the buffers and
# inverters that it feeds, the one nearest the focus of the change in hand;
# an inverter is added where none has it. The scan flops have only QN, so a
# register's own net is its complement.
set touched_nets {}
set new_cells {}
set focus {0 0}

proc net_distance {net} {
  global focus
  set best ""
  foreach iterm [$net getITerms] {
    lassign [cell_centre [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $focus 0]) + abs($y - [lindex $focus 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc signal_net {net inverted want} {
  set front [list [list $net $inverted]]
  set seen [list $net]
  set found {}
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry candidate polarity
      if {$polarity == $want} {
        lappend found $candidate
      }
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master -> kind]} {
          continue
        }
        set load_net [[[$iterm getInst] findITerm Y] getNet]
        if {$load_net eq "NULL" || $load_net in $seen} {
          continue
        }
        lappend seen $load_net
        lappend next [list $load_net [expr {$kind eq "INV" ? !$polarity : $polarity}]]
      }
    }
    set front $next
  }
  if {[llength $found] == 0} {
    set inverter [new_cell INVx1_ASAP7_75t_L [list A $net] "inverter_[incr ::inverter_count]"]
    return [output_net $inverter]
  }
  set best [lindex $found 0]
  foreach candidate $found {
    if {[net_distance $candidate] < [net_distance $best]} {
      set best $candidate
    }
  }
  return $best
}

proc register_signal {name want} {
  return [signal_net [pin_net [register $name] QN] 1 $want]
}

proc port_signal {name want} {
  set bterm [[ord::get_db_block] findBTerm $name]
  stop_on {$bterm eq "NULL"} "no port $name"
  return [signal_net [$bterm getNet] 0 $want]
}

# new_cell MASTER, {PIN NET ...}, NAME: the output gets a net of the name.
proc new_cell {master_name connections name} {
  global block db new_cells touched_nets
  set master [$db findMaster $master_name]
  stop_on {$master eq "NULL"} "no cell $master_name"
  set inst [odb::dbInst_create $block $master "eco_$name"]
  stop_on {$inst eq "NULL"} "cell eco_$name exists already"
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block "eco_${name}_net"]
      $iterm connect $net
      lappend touched_nets $net
    }
  }
  lappend new_cells $inst
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# THE RESULT PORT'S BEAT
# held_nonfinite takes, at each edge, whether the beat on the port holds an
# exponent field of 255 in either FP32 value. The port register's flops give
# the complement of each bit, so a field is all ones when none of its eight
# complements is high.
set focus [cell_centre [register u_result_port.offered]]
set fields {}
foreach {high low} {62 55 30 23} {
  set complements {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    set flop [register "u_result_port.res_data\[$bit\]"]
    lappend complements [pin_net $flop QN]
  }
  foreach half {0 4} {
    set inputs [lrange $complements $half [expr {$half + 3}]]
    set name "exponent_${high}_[expr {$half / 4}]"
    lappend fields [output_net [new_cell OR4x1_ASAP7_75t_L \
      [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]] $name]]
  }
}
set beat_nonfinite [output_net [new_cell OAI22x1_ASAP7_75t_L \
  [list A1 [lindex $fields 0] A2 [lindex $fields 1] B1 [lindex $fields 2] B2 [lindex $fields 3]] beat_nonfinite]]

# The port register's own flops are on the gated clock, and this one on the
# branch of the taken-beat flops beside it.
set offered [register u_result_port.offered]
set held_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_result_port.held_nonfinite$_DFF_P_}]
[$held_flop findITerm D] connect $beat_nonfinite
[$held_flop findITerm CLK] connect [pin_net $offered CLK]
[$held_flop findITerm SE] connect [pin_net $offered SE]
lappend touched_nets [pin_net $offered CLK] [pin_net $offered SE]
set held_complement [odb::dbNet_create $block eco_held_nonfinite_net]
[$held_flop findITerm QN] connect $held_complement
lappend new_cells $held_flop

# A beat was taken at the last edge if it was offered and res_ready was seen.
set taken [output_net [new_cell NOR3x1_ASAP7_75t_L [list A $held_complement \
  B [register_signal u_result_port.offered 1] C [register_signal u_result_port.ready_seen 1]] nonfinite_taken]]

# THE REGISTER BLOCK
set focus [cell_centre [register "u_registers.sticky\[3\]"]]
# The core reset is the synchroniser's second stage unless scan shifts.
set not_reset [output_net [new_cell AO21x1_ASAP7_75t_L [list A1 [port_signal scan_mode 0] \
  A2 [pin_net [register "u_registers.sticky\[3\]"] SE] B [register_signal u_reset_sync.second_stage 0]] not_reset]]
set access [output_net [new_cell AND3x1_ASAP7_75t_L [list A [register_signal u_registers.u_request_sync.second_stage 0] \
  B [register_signal u_registers.acknowledge 1] C $not_reset] access]]

set address {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address [register "u_ring_node.word_address\[$bit\]"]
}
set status_address [output_net [new_cell AND4x1_ASAP7_75t_L [list A [register_signal u_ring_node.word_address\[0\] 0] \
  B [register_signal u_ring_node.word_address\[1\] 1] C [register_signal u_ring_node.word_address\[2\] 1] \
  D [register_signal u_ring_node.word_address\[3\] 1]] status_address]]
set identity_address [output_net [new_cell AND4x1_ASAP7_75t_L [list A [register_signal u_ring_node.word_address\[0\] 0] \
  B [register_signal u_ring_node.word_address\[1\] 0] C [register_signal u_ring_node.word_address\[2\] 1] \
  D [register_signal u_ring_node.word_address\[3\] 1]] identity_address]]

# nonfinite: cleared by a write of 1 to bit 8 of STATUS, set by a taken beat,
# and the set wins.
set nonfinite_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_registers.nonfinite$_DFF_P_}]
set nonfinite_complement [odb::dbNet_create $block eco_nonfinite_net]
[$nonfinite_flop findITerm QN] connect $nonfinite_complement
lappend new_cells $nonfinite_flop

set clear [output_net [new_cell AND4x1_ASAP7_75t_L [list A $access B [register_signal u_ring_node.word_write 0] \
  C $status_address D [register_signal u_ring_node.word_data\[8\] 0]] nonfinite_clear]]
set kept [output_net [new_cell NOR2x1_ASAP7_75t_L [list A $nonfinite_complement B $clear] nonfinite_kept]]
set next [output_net [new_cell OA21x2_ASAP7_75t_L [list A1 $kept A2 $taken B $not_reset] nonfinite_next]]

set neighbour [register "u_registers.sticky\[3\]"]
[$nonfinite_flop findITerm D] connect $next
[$nonfinite_flop findITerm CLK] connect [pin_net $neighbour CLK]
[$nonfinite_flop findITerm SE] connect [pin_net $neighbour SE]
lappend touched_nets [pin_net $neighbour CLK] [pin_net $neighbour SE]

# READ DATA
# A read of STATUS adds bit 8, and a read of ID turns 0x...01 into 0x...02.
# Each term is low outside a read access, so the read data register's other
# loads keep their values.
set read [output_net [new_cell AND2x2_ASAP7_75t_L [list A $access B [register_signal u_ring_node.word_write 1]] read]]
set nonfinite_value [output_net [new_cell INVx1_ASAP7_75t_L [list A $nonfinite_complement] nonfinite_value]]
set status_bit [output_net [new_cell AND3x1_ASAP7_75t_L [list A $read B $status_address C $nonfinite_value] status_bit_8]]
set identity_read [output_net [new_cell AND2x2_ASAP7_75t_L [list A $read B $identity_address] identity_read]]
set identity_kept [output_net [new_cell INVx1_ASAP7_75t_L [list A $identity_read] identity_kept]]

proc patch_data_input {bit master other name} {
  global touched_nets
  set flop [register "u_registers.read_data\[$bit\]"]
  set data [$flop findITerm D]
  set old [$data getNet]
  stop_on {$old eq "NULL"} "read_data\[$bit\] has no data input"
  $data disconnect
  lappend touched_nets $old
  set gate [new_cell $master [list A $old B $other] $name]
  $data connect [output_net $gate]
}
patch_data_input 8 OR2x2_ASAP7_75t_L $status_bit read_data_8
patch_data_input 1 OR2x2_ASAP7_75t_L $identity_read read_data_1
patch_data_input 0 AND2x2_ASAP7_75t_L $identity_kept read_data_0

# PLACEMENT
# Each cell goes to the middle of the cells that it connects to, wide nets
# such as the clock and scan enable aside, on the nearest run of fillers in
# the rows that is wide enough. The middles of the new cells, which meet each
# other, are found by a few rounds of averaging first. Only the fillers under
# a new cell are removed, and no start cell moves.
set target_of [dict create]
set links_of [dict create]
foreach inst $new_cells {
  set fixed {}
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      } elseif {$other_inst in $new_cells} {
        lappend links $other_inst
      } elseif {[$other_inst isPlaced]} {
        lappend fixed [cell_centre $other_inst]
      }
    }
  }
  dict set links_of $inst [list $fixed $links]
  dict set target_of $inst $focus
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    lassign [dict get $links_of $inst] fixed links
    set points $fixed
    foreach other $links {
      lappend points [dict get $target_of $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set target_of $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

set placement_report [open $results/6_1_change_placement.txt w]
foreach inst $new_cells {
  place_on_fillers $inst [dict get $target_of $inst] $placement_report
}
close $placement_report
check_placement -verbose -report_file_name $results/6_1_change_placement_faults.txt

# SCAN
# Each new flop joins the core chain of the nearest flop on its clock, right
# behind that flop. It takes over its successor's scan input, hold cells and
# all, and its QN feeds the successor.
set release_results $::env(RELEASE_RESULTS)
set chain_of [dict create]
set order_of [dict create]
set listing [open $release_results/scan_chains.txt]
foreach line [split [string trim [read $listing]] "\n"] {
  lassign [split $line " "] chain name
  dict lappend order_of $chain $name
  dict set chain_of $name $chain
}
close $listing

set record [open $release_results/scan_chains.tsv]
set header [gets $record]
set chain_rows [dict create]
while {[gets $record line] >= 0} {
  dict set chain_rows [lindex [split $line "\t"] 0] [split $line "\t"]
}
close $record

foreach flop [list $held_flop $nonfinite_flop] {
  set clock_net [pin_net $flop CLK]
  lassign [cell_centre $flop] x y
  set best ""
  foreach name [dict keys $chain_of] {
    set inst [$block findInst $name]
    stop_on {$inst eq "NULL"} "chain flop $name is not in the routed top"
    set chain [dict get $chain_of $name]
    set members [dict get $order_of $chain]
    if {[lindex [dict get $chain_rows $chain] 3] ne "clk" || [lindex $members end] eq $name
        || [llength $members] >= $scan_chain_limit} {
      continue
    }
    lassign [cell_centre $inst] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name $chain]
    }
  }
  stop_on {$best eq ""} "no core chain to take [$flop getName]"
  lassign $best distance before chain
  set members [dict get $order_of $chain]
  set position [lsearch -exact $members $before]
  set after [$block findInst [lindex $members [expr {$position + 1}]]]
  set link [pin_net $after SI]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [pin_net $flop QN]
  lappend touched_nets $link [pin_net $flop QN]
  dict set order_of $chain [linsert $members [expr {$position + 1}] [$flop getName]]
  dict set chain_of [$flop getName] $chain
  puts "ECO: [$flop getName] joins chain $chain behind $before, [format %.1f [expr {$distance / 1000.0}]] um away"
}

set record [open $results/scan_chains.tsv w]
puts $record $header
foreach chain [dict keys $chain_rows] {
  set row [dict get $chain_rows $chain]
  set count [llength [dict get $order_of $chain]]
  lset row 4 $count
  lset row 6 [expr {$count % 2}]
  puts $record [join $row "\t"]
}
close $record
set listing [open $results/scan_chains.txt w]
foreach chain [dict keys $order_of] {
  foreach name [dict get $order_of $chain] {
    puts $listing "$chain $name"
  }
}
close $listing

# ROUTING
# Each net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $results/6_1_congestion.rpt
detailed_route -output_drc $results/6_1_change_drc.rpt -verbose 1
global_connect
save_stage 6_1_change

set report [open $results/6_1_change_nets.txt w]
puts $report [join $rerouted "\n"]
close $report
set violations [route_violations $results/6_1_change_drc.rpt]
puts "ECO: [llength $new_cells] cells added, $removed_fillers fillers removed, [llength $rerouted] nets with new pins, $violations router violations"
stop_on {$violations > 0} "the router left $violations violations, see 6_1_change_drc.rpt"
