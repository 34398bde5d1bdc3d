set block [ord::get_db_block]

# The driver of a net: an output pin of a cell, or an input port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  stop_on {$bterm eq "NULL"} "no port $name"
  return [$bterm getNet]
}

# Position of a point on a Hilbert curve of 2^order cells a side. Flops in
# one stretch of the curve lie close together, so cutting the curve into
# equal stretches gives compact chains with short links.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set side [expr {$size >> 1}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) > 0}]
    set up [expr {($y & $side) > 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through buffers, inverters and clock gates
# to its port. An inverter on the way turns the flop's edge.
set flops {}
set clock_of [dict create]
set falling_of [dict create]
set branch_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  set falling [expr {$edge eq "L"}]
  set net [[$inst findITerm CLK] getNet]
  dict set branch_of [$inst getName] [$net getName]
  set port ""
  for {set depth 0} {$depth < 16 && $port eq ""} {incr depth} {
    stop_on {$net eq "NULL"} "the clock of [$inst getName] is not connected"
    set driver [net_driver $net]
    stop_on {$driver eq "NULL"} "the clock net [$net getName] of [$inst getName] has no driver"
    if {[string match *BTerm* $driver]} {
      set port [$driver getName]
      break
    }
    set cell [$driver getInst]
    set cell_master [[$cell getMaster] getName]
    if {[string match ICG* $cell_master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell_master -> kind]} {
      set net [[$cell findITerm A] getNet]
      if {$kind eq "INV"} {
        set falling [expr {!$falling}]
      }
    } else {
      stop_on 1 "the clock of [$inst getName] passes $cell_master [$cell getName]"
    }
  }
  stop_on {$port eq ""} "the clock of [$inst getName] was not traced to a port"
  lappend flops $inst
  dict set clock_of [$inst getName] $port
  dict set falling_of [$inst getName] $falling
}

# CLOCK GATES
# Every clock gate must pass the clock while the chains shift.
set enable_net [port_net $scan_enable_port]
set stray_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $enable_net} {
    lappend stray_gates [$inst getName]
  }
}
stop_on {[llength $stray_gates] > 0} "clock gates without scan_en on their test enable: [lrange $stray_gates 0 4]"

# CHAINS
# Each clock's flops are ordered along the curve, split into its chains,
# and each chain takes its falling-edge flops first, so that no shift cycle
# passes a bit through two flops.
set die [$block getDieArea]
set order 12
set scale [expr {double((1 << $order) - 1) / max([$die dx], [$die dy])}]
set record [open $results/scan_chains.tsv w]
puts $record "chain\tscan_in\tscan_out\tclock\tflops\tfalling\tparity"
set listing [open $results/scan_chains.txt w]
set chain_count 0
set stitched 0

foreach domain $scan_domains {
  lassign $domain clock chains first_bit
  set keyed {}
  foreach inst $flops {
    if {[dict get $clock_of [$inst getName]] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {int(($x - [$die xMin]) * $scale)}]
    set y [expr {int(($y - [$die yMin]) * $scale)}]
    lappend keyed [list [hilbert_index $order $x $y] [$inst getName] $inst]
  }
  set total [llength $keyed]
  stop_on {$total == 0} "no scan flops on clock $clock"
  stop_on {$total > $chains * $scan_chain_limit} \
    "$total flops on $clock need more than $chains chains of $scan_chain_limit"
  set keyed [lsort -integer -index 0 $keyed]

  # The chains' pins and the stretches of the curve are both taken from west
  # to east, so that no chain crosses the others to reach its pins.
  set bits {}
  for {set bit $first_bit} {$bit < $first_bit + $chains} {incr bit} {
    set pin [[$block findBTerm "$scan_in_port\[$bit\]"] getBBox]
    lappend bits [list [$pin xMin] $bit]
  }
  set bits [lsort -integer -index 0 $bits]
  set stretches {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap entry [lrange $keyed $first $last] {lindex $entry 2}]
    set centre 0.0
    foreach inst $members {
      set centre [expr {$centre + [lindex [$inst getLocation] 0]}]
    }
    lappend stretches [list [expr {$centre / [llength $members]}] $members]
  }
  set stretches [lsort -real -index 0 $stretches]

  foreach stretch $stretches entry $bits {
    set bit [lindex $entry 1]
    set members [lindex $stretch 1]

    # Where the level asks for it, the flops on one clock net (one gate's
    # branch, since the tree is not built yet) follow each other in the
    # curve's order. Links between branches carry their skew, and at the top
    # nearly every such link needed hold delay.
    if {[info exists scan_group_by_branch] && $scan_group_by_branch} {
      set branches [dict create]
      foreach inst $members {
        dict lappend branches [dict get $branch_of [$inst getName]] $inst
      }
      set members [concat {*}[dict values $branches]]
    }

    set falling_members {}
    set rising_members {}
    foreach inst $members {
      if {[dict get $falling_of [$inst getName]]} {
        lappend falling_members $inst
      } else {
        lappend rising_members $inst
      }
    }
    set members [concat $falling_members $rising_members]

    # A chain must not end on a synchroniser's first stage, whose output
    # would then reach the port. The last flop of the same edge that is not
    # one takes the end.
    set last [lindex $members end]
    if {[string match $scan_sync_first_stage [$last getName]]} {
      set edge [dict get $falling_of [$last getName]]
      set end [llength $members]
      while {[incr end -1] >= 0} {
        set inst [lindex $members $end]
        if {![string match $scan_sync_first_stage [$inst getName]] && [dict get $falling_of [$inst getName]] == $edge} {
          break
        }
      }
      stop_on {$end < 0} "chain $bit can only end on a synchroniser's first stage"
      set members [lreplace $members $end $end]
      lappend members $inst
    }

    # Links: the scan input feeds the first flop, each flop's QN the next
    # one's SI, and the last QN the scan output.
    set source_net [port_net "$scan_in_port\[$bit\]"]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $source_net
      set output [$inst findITerm QN]
      set source_net [$output getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $output connect $source_net
      }
      puts $listing "$bit [$inst getName]"
    }

    # The scan output is tied low until now, by a tie cell or by a buffer
    # whose input is tied. The chain's end takes the place of the tie.
    set out_bterm [$block findBTerm "$scan_out_port\[$bit\]"]
    set out_net [$out_bterm getNet]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $source_net
    } else {
      if {$driver ne "NULL"} {
        stop_on {![string match TIE* [[[$driver getInst] getMaster] getName]]} \
          "$scan_out_port\[$bit\] is driven by [[$driver getInst] getName], not by a tie"
        $driver disconnect
      }
      $out_bterm disconnect
      $out_bterm connect $source_net
    }

    set falling_count [llength $falling_members]
    set parity [expr {[llength $members] % 2}]
    puts $record "$bit\t$scan_in_port\[$bit\]\t$scan_out_port\[$bit\]\t$clock\t[llength $members]\t$falling_count\t$parity"
    incr chain_count
    incr stitched [llength $members]
  }
}
close $record
close $listing
stop_on {$stitched != [llength $flops]} \
  "[expr {[llength $flops] - $stitched}] scan flops are on a clock that no chain takes"

# UNUSED TIES
# Tie cells left without loads are removed, with their nets. Spare tie cells
# are kept.
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] || [$inst isDoNotTouch]} {
    continue
  }
  set loads 0
  set output_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      lappend output_nets $net
      incr loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    foreach net $output_nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Scan chains: $stitched flops on $chain_count chains, $removed unused tie cells removed"
