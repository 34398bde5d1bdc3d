set block [ord::get_db_block]
set db [ord::get_db]

# A clock buffer near x y (um) that takes its input from net, with a new
# output net. Placement legalises it later.
proc add_clock_buffer {master name x y net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# The loads of a net, and moving them to another.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Midway between the early and late arrival of the rising edge.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  stop_on {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} "no arrival at $pin"
  expr {($early + $late) / 2}
}

# GEOMETRY
# The centre lies between the two halves' inner partitions, and each trunk
# runs along the middle of its channel.
set west_box [[$block findInst u_part3] getBBox]
set east_box [[$block findInst u_part4] getBBox]
set centre_x [ord::dbu_to_microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
set south_y [ord::dbu_to_microns [expr {[$west_box yMin] / 2}]]
set north_y [ord::dbu_to_microns [expr {([$west_box yMax] + [[$block getDieArea] yMax]) / 2}]]
set tap_y [expr {[ord::dbu_to_microns [$west_box yMin]] - 1.0}]

# PARTITION CLOCK PINS
# The tree builder would reach the partitions through weak branches from the
# centre and then hold the top's registers back for them. Their clock pins
# are taken off the net before the tree and hung on the trunk after it.
set part_clocks {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $part_clock_pin]
    lappend part_clocks $iterm
    $iterm disconnect
  }
}

# TRUNKS
# Each clock runs from its west-edge pin along its channel as a chain of
# buffers, the core clock on to the last partition's pin. Stages are kept as
# {x buffer}. The tree builder would move the trunk's buffers to its own
# places, so they are fixed.
proc extend_trunk {net name x_start x_end y} {
  global trunk_buffer trunk_pitch
  set stages {}
  set count [expr {int(ceil(($x_end - $x_start) / $trunk_pitch))}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set x [expr {min($x_start + $stage * $trunk_pitch, $x_end)}]
    set net [add_clock_buffer $trunk_buffer ${name}_$stage $x $y $net]
    lappend stages [list $x ${name}_$stage]
  }
  return $stages
}

proc stage_net {buffer} {
  [[[ord::get_db_block] findInst $buffer] findITerm Y] getNet
}

proc nearest_stage {stages x} {
  stage_net [lindex [lsort -real -index 0 [lmap stage $stages {list [expr {abs([lindex $stage 0] - $x)}] [lindex $stage 1]}]] 0 1]
}

proc fix_clock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(trunk|tap)_} [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

set pin_x {}
foreach iterm $part_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [ord::dbu_to_microns $x]
}

# The trunks' nets take twice the width and spacing on their layers, so
# that their long wires lose less time.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_loads [net_loads $ring_net]
set ring_stages [extend_trunk $ring_net trunk_ring_clk 0.0 $centre_x $north_y]
move_loads $ring_loads [stage_net [lindex $ring_stages end 1]]

set clk_net [[$block findBTerm clk] getNet]
set clk_loads [net_loads $clk_net]
set clk_stages [extend_trunk $clk_net trunk_clk 0.0 $centre_x $south_y]
set centre_net [stage_net [lindex $clk_stages end 1]]
lappend clk_stages {*}[extend_trunk $centre_net trunk_clk_east $centre_x [tcl::mathfunc::max {*}$pin_x] $south_y]

# REGIONS
# The tree builder joined the far channel stages and the centre into odd
# branches, with up to 250 ps of skew. Each stage and the centre therefore
# takes a tap of its own off the trunk, at the middle of its fence, and the
# builder makes a local tree below each tap and each clock gate.
proc region_of {name} {
  if {[regexp {^(u_(north|south)_(west|east))[.]} $name -> region]} {
    return $region
  }

  # Spare flops take the tap of the fence that they stand in.
  if {[string match spare_* $name]} {
    set block [ord::get_db_block]
    set box [[$block findInst $name] getBBox]
    foreach region {u_north_west u_north_east u_south_west u_south_east} {
      set fence [lindex [[$block findRegion $region] getBoundaries] 0]
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
          && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        return $region
      }
    }
  }
  return centre
}

set regions {}
foreach region {centre u_north_west u_north_east u_south_west u_south_east} {
  set fence [$block findRegion $region]
  stop_on {$fence eq "NULL"} "no fence $region"
  set box [lindex [$fence getBoundaries] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set feed [expr {$region eq "centre" ? $centre_net : [nearest_stage $clk_stages $x]}]
  set net [add_clock_buffer $cts_root_buffer tap_$region $x $y $feed]
  dict set regions $region [list tap_$region $net]
}
foreach iterm $clk_loads {
  $iterm disconnect
  $iterm connect [lindex [dict get $regions [region_of [[$iterm getInst] getName]]] 1]
}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}
detailed_placement
fix_clock_cells

# TREES
# The builder balances a tree against the time behind the clock gates only
# where their own trees stand, so the gates' trees are built first and the
# regions' and the ring's after them.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options [expr {[info exists cts_options] ? $cts_options : {}}]
build_clock_tree $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers -clk_nets $gate_nets {*}$tree_options

set tree_nets [list [[stage_net [lindex $ring_stages end 1]] getName]]
dict for {region entry} $regions {
  lappend tree_nets [[lindex $entry 1] getName]
}
build_clock_tree $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers -clk_nets $tree_nets {*}$tree_options
set ::clock_tree_built 1

# Insertion delay of a block's clock pin at a slew, midway between the
# shortest and longest tree path of its view.
proc view_insertion {liberty slew} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\S+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
    stop_on {![regexp $pattern $text -> template values]} "no $kind clock tree path in $liberty"
    set pattern "lu_table_template\\($template\\)\\s*.\\s*variable_1\[^;\]*;\\s*index_1\\(\"(\[^\"\]+)\"\\)"
    stop_on {![regexp $pattern $text -> index]} "no template $template in $liberty"
    set slews [split $index ,]
    set delays [split $values ,]
    set delay [lindex $delays end]
    for {set point 1} {$point < [llength $slews]} {incr point} {
      if {$slew <= [lindex $slews $point]} {
        set low [lindex $slews $point-1]
        set share [expr {max(0.0, ($slew - $low) / ([lindex $slews $point] - $low))}]
        set delay [expr {[lindex $delays $point-1] + $share * ([lindex $delays $point] - [lindex $delays $point-1])}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  expr {$total / 2}
}

# BALANCE
# Every region's registers and every partition's are clocked at one target:
# the latest of the regions' means and of the partitions' registers behind a
# plain tap. The others get delay buffers ahead of their taps.
proc pad_tap {tap measure target} {
  global delay_buffer tap_buffers tap_tolerance
  set name [$tap getName]
  unset_dont_touch [get_cells $name]
  lassign [$tap getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set count 0
  while {[{*}$measure] < $target - $tap_tolerance} {
    stop_on {$count >= 40} "$name needs over 40 delay buffers"
    set feed [[$tap findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [add_clock_buffer $delay_buffer ${name}_delay_[incr count] $x $y $feed]
    estimate_parasitics -placement
  }

  # The tap then takes the size that comes nearest.
  set choices {}
  foreach master $tap_buffers {
    $tap swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set gap [expr {[{*}$measure] - $target}]
    lappend choices [list [expr {abs($gap)}] $master $gap]
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] off master gap
  $tap swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  list $count $master $gap
}

# Mean arrival at a region's registers, and the arrival at a partition's
# registers, the view's insertion delay after its pin.
set region_pins [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set name [get_full_name $pin]
  if {![regexp {^(.+)/[^/]+$} $name -> inst]} {
    continue
  }
  set master [[$block findInst $inst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  dict lappend region_pins [region_of $inst] $pin
}

proc region_arrival {region} {
  global region_pins
  set pins [dict get $region_pins $region]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin slow]}]
  }
  expr {$total / [llength $pins]}
}

proc part_arrival {iterm} {
  global part_liberty
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  expr {[pin_arrival $pin slow] + [view_insertion $part_liberty [get_property $pin slew_max]]}
}

set part_liberty $::env(PART_LIBERTY)
set part_taps {}
foreach iterm $part_clocks {
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set name tap_[[$iterm getInst] getName]
  $iterm connect [add_clock_buffer $tap_buffer $name $x $tap_y [nearest_stage $clk_stages $x]]
  lappend part_taps $iterm [$block findInst $name]
}

estimate_parasitics -placement
set arrivals {}
dict for {region entry} $regions {
  lappend arrivals [region_arrival $region]
}
foreach {iterm tap} $part_taps {
  lappend arrivals [part_arrival $iterm]
}
set target [tcl::mathfunc::max {*}$arrivals]
puts [format "Clock target: %.1f ps at the slow corner" $target]

dict for {region entry} $regions {
  lassign [pad_tap [$block findInst [lindex $entry 0]] [list region_arrival $region] $target] count master gap
  puts [format "Region clock: %s with %d delay buffers and %s, registers %.1f ps from the target" \
    $region $count $master $gap]
}
foreach {iterm tap} $part_taps {
  lassign [pad_tap $tap [list part_arrival $iterm] $target] count master gap
  puts [format "Partition clock: %s with %d delay buffers and %s, registers %.1f ps from the target" \
    [[$iterm getInst] getName] $count $master $gap]
}
detailed_placement
fix_clock_cells

# PORT REGISTERS
# The input ports' budgets count from the registers' mean arrival, and the
# weight and activation port registers sit at the end of long gated
# branches, later than that mean: each of their inputs then needed hold
# delay. Their clock gates are fed earlier, by a driver beside a buffer of
# the centre's clock path and a leaf beside the gate, so that the registers
# lead the mean by port_clock_lead at the fast corner. Setup has the input
# budget's room there, and the lead at the slow corner stays within
# port_clock_lead_limit, under the port registers' bound on their distance
# from the mean.
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^SDF} $master]} {
        lappend pins [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $pins
}

proc pins_mean {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

set hung 0
foreach gate_name $port_clock_gates {
  set gate [$block findInst $gate_name]
  stop_on {$gate eq "NULL"} "no clock gate $gate_name"
  set registers [gate_registers $gate]
  stop_on {[llength $registers] == 0} "no registers behind $gate_name"
  set clock_iterm [$gate findITerm CLK]

  # The feeds: the nets of the clock path above the gate, each with the
  # buffer that drives it, up to the trunk.
  set feeds {}
  set upper [[$clock_iterm getNet] getFirstDriverInst]
  while {[llength $feeds] < 64 && $upper ne "NULL" && [regexp {^BUF} [[$upper getMaster] getName]]} {
    lappend feeds [[$upper findITerm Y] getNet] $upper
    if {[string match trunk_* [$upper getName]]} {
      break
    }
    set upper [[[$upper findITerm A] getNet] getFirstDriverInst]
  }
  stop_on {[llength $feeds] == 0} "no buffer of the clock path above $gate_name"

  set name tap_port_[incr hung]
  lassign [$gate getLocation] gate_x gate_y
  set leaf [odb::dbInst_create $block [$db findMaster $tap_buffer] $name]
  $leaf setLocation $gate_x $gate_y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $clock_iterm disconnect
  $clock_iterm connect $leaf_net
  set driver [odb::dbInst_create $block [$db findMaster $trunk_buffer] ${name}_driver]
  $driver setPlacementStatus PLACED
  set link_net [odb::dbNet_create $block ${name}_link]
  $link_net setSigType CLOCK
  [$driver findITerm Y] connect $link_net
  [$leaf findITerm A] connect $link_net

  set choices {}
  foreach {feed feed_driver} $feeds {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $feed
    $driver setLocation {*}[$feed_driver getLocation]
    foreach master $tap_buffers {
      $leaf swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set lead_fast [expr {[mean_clock_arrival clk fast] - [pins_mean $registers fast]}]
      set lead_slow [expr {[mean_clock_arrival clk slow] - [pins_mean $registers slow]}]
      lappend choices [list [expr {abs($lead_fast - $port_clock_lead)}] $feed $master $lead_fast $lead_slow $feed_driver]
    }
  }
  set allowed {}
  foreach choice $choices {
    if {abs([lindex $choice 4]) <= $port_clock_lead_limit} {
      lappend allowed $choice
    }
  }
  stop_on {[llength $allowed] == 0} "no feed of $gate_name stays within the lead limit"
  lassign [lindex [lsort -real -index 0 $allowed] 0] off feed master lead_fast lead_slow feed_driver
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $feed
  $driver setLocation {*}[$feed_driver getLocation]
  $leaf swapMaster [$db findMaster $master]
  estimate_parasitics -placement
  puts [format "Port clock: %s from %s, leaf %s, registers %.1f ps before the mean at the fast corner, %.1f at the slow" \
    $gate_name [$feed getName] $master $lead_fast $lead_slow]
}
detailed_placement
fix_clock_cells
