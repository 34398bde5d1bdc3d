set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of its own, balanced
# apart from the registers, so that their arrival would follow from the
# builder and not from the design. Their clock pins are taken off the clock
# net before the tree, and each is hung on the register tree after it, at a
# planned lead on the registers (below).
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREE
# Clock wires are estimated on M5, the middle of their layers, rather than
# at the platform's mean value, which is over twice M5's resistance.
set_wire_rc -clock -layer M5
build_clock_tree $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers

# SRAMS ON THE REGISTER TREE
# An SRAM clocked before the registers that launch its inputs meets its
# 77.5 ps hold time with less delay on each of them. The lead costs the
# write paths' setup and the read paths' hold, which have the larger
# margins. Each SRAM takes a driver beside a buffer of the tree, fed from
# that buffer's output, and a leaf beside the register cluster nearest the
# SRAM. The driver carries the wire between them, so that the tree's own
# nets keep their load. Feed and leaf size are those that bring the SRAM
# nearest sram_clock_lead before the registers' mean at the fast corner,
# with at most sram_clock_lead_limit at the slow corner.

proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^SDF} $master] && ![dict exists $leaves $net]} {
        dict set leaves $net [$net getFirstDriverInst]
      }
    }
  }
  return $leaves
}

# Midway between the early and late arrival of the rising edge.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  stop_on {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} "no arrival at $pin"
  expr {($early + $late) / 2}
}

set ::clock_tree_built 1
set hung 0
foreach {iterm net} $sram_clocks {
  set leaves [tree_leaves $net]
  stop_on {[dict size $leaves] == 0} "no register cluster under [$net getName] for [[$iterm getInst] getName]"
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set best 1e18
  dict for {leaf driver} $leaves {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }

  set name clkbuf_sram_[incr hung]
  set leaf [odb::dbInst_create $block [$nearest getMaster] $name]
  $leaf setLocation {*}[$nearest getLocation]
  $leaf setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$leaf findITerm Y] connect $sram_net
  $iterm connect $sram_net

  set driver_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_driver] ${name}_driver]
  $driver_buffer setPlacementStatus PLACED
  set link_net [odb::dbNet_create $block ${name}_link]
  $link_net setSigType CLOCK
  [$driver_buffer findITerm Y] connect $link_net
  [$leaf findITerm A] connect $link_net

  # The feeds: the nets of the tree from the cluster buffer's input up to the
  # root buffer's output, each with the buffer that drives it. The clock
  # port's net is no feed: its driver lies outside.
  set feeds {}
  set upper [[[$nearest findITerm A] getNet] getFirstDriverInst]
  while {[llength $feeds] < 32 && $upper ne "NULL" && [regexp {^(BUF|CKINV)} [[$upper getMaster] getName]]} {
    lappend feeds [[$upper findITerm Y] getNet] $upper
    set upper [[[$upper findITerm A] getNet] getFirstDriverInst]
  }
  stop_on {[llength $feeds] == 0} "no buffer of the tree above [$nearest getName]"
  set pin [get_pins -of_objects [get_nets [$sram_net getName]] -filter "direction == input"]
  set choices {}
  foreach {feed feed_driver} $feeds {
    [$driver_buffer findITerm A] disconnect
    [$driver_buffer findITerm A] connect $feed
    $driver_buffer setLocation {*}[$feed_driver getLocation]
    foreach master $cts_buffers {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set lead_fast [expr {[mean_clock_arrival clk fast] - [pin_arrival $pin fast]}]
      set lead_slow [expr {[mean_clock_arrival clk slow] - [pin_arrival $pin slow]}]
      lappend choices [list [expr {abs($lead_fast - $sram_clock_lead)}] $feed $master $lead_fast $lead_slow $feed_driver]
    }
  }
  set allowed {}
  foreach choice $choices {
    if {[lindex $choice 4] <= $sram_clock_lead_limit} {
      lappend allowed $choice
    }
  }
  stop_on {[llength $allowed] == 0} "no feed of the SRAM clock of [[$iterm getInst] getName] stays within the lead limit"
  lassign [lindex [lsort -real -index 0 $allowed] 0] off feed master lead_fast lead_slow feed_driver
  [$driver_buffer findITerm A] disconnect
  [$driver_buffer findITerm A] connect $feed
  $driver_buffer setLocation {*}[$feed_driver getLocation]
  $leaf swapMaster [[ord::get_db] findMaster $master]
  puts [format "SRAM clock: %s from %s, leaf %s, %.1f ps before the registers' mean at the fast corner, %.1f at the slow" \
    [[$iterm getInst] getName] [$feed getName] $master $lead_fast $lead_slow]
}
global_connect
