set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, which clocks
# them well before the registers and costs hold buffers at every input. Their
# clock pins are taken off the clock net before the tree, and each is hung on
# the register tree after it.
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
# Each SRAM takes a buffer of its own beside the buffer of the nearest
# register cluster, fed from the net that feeds that buffer or from the one
# a level higher. Feed and size are those that bring the SRAM's arrival
# nearest the registers' mean at the slow corner. The SRAM's clock pin alone
# would slow a cluster's edge.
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
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net

  set feeds [list [[$nearest findITerm A] getNet]]
  set upper [[lindex $feeds 0] getFirstDriverInst]
  if {$upper ne "NULL" && [regexp {^(BUF|CKINV)} [[$upper getMaster] getName]]} {
    lappend feeds [[$upper findITerm A] getNet]
  }
  set pin [get_pins -of_objects [get_nets [$sram_net getName]] -filter "direction == input"]
  set choices {}
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    foreach master $cts_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set gap [expr {[pin_arrival $pin slow] - [mean_clock_arrival clk slow]}]
      lappend choices [list [expr {abs($gap)}] $feed $master $gap]
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] off feed master gap
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  $buffer swapMaster [[ord::get_db] findMaster $master]
  puts [format "SRAM clock: %s from %s, %s, %.1f ps from the registers' mean" \
    [[$iterm getInst] getName] [$feed getName] $master $gap]
}
global_connect
