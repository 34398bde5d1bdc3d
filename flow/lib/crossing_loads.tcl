# CROSSING LOADS
# The ring clock's 300 ps of hold uncertainty gives a ring register's output
# a chain of delay cells, and hold repair hangs every load behind it, also
# the core logic that only the bounded crossing reaches. Such a load has no
# hold check, so it goes back ahead of the chain, to the register's own net.
set block [ord::get_db_block]

proc hold_cell {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

# The net at the head of a chain of hold cells.
proc chain_head {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![hold_cell $driver]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

set moved 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set head ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [hold_cell [$iterm getInst]]} {
      continue
    }
    set pin [get_pins [$iterm getName /]]
    if {[llength [find_timing_paths -path_delay min -through $pin -group_path_count 1]] > 0} {
      continue
    }
    if {[llength [find_timing_paths -path_delay max -through $pin -group_path_count 1]] == 0} {
      continue
    }
    if {$head eq ""} {
      set head [chain_head $net]
    }
    if {$head eq $net} {
      continue
    }
    $iterm disconnect
    $iterm connect $head
    incr moved
  }
}
puts "Crossing loads moved ahead of hold chains: $moved"
