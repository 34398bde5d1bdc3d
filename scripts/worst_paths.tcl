# WORST PATH
# The timer returns one path for each path group (each clock, the bounded
# crossings), in the groups' order and not by slack, so the path of least
# slack is picked from the whole list. first_group_only takes the first
# group's path instead and must stay 0 in every flow. Only the summary's own
# test sets it, to show that summary_check catches that selection.
set first_group_only 0

proc worst_path {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set worst [lindex $paths 0]
  if {$::first_group_only} {
    return $worst
  }
  foreach path [lrange $paths 1 end] {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_line {label path} {
  format "%-36s %9.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# SUMMARY CHECK
# The path of scope "all" must carry the timer's own worst slack at its
# corner, and a narrower scope can never have less slack than that path
# (ps, 0.05 of tolerance). The answer is an empty string or the reason for
# failing. It takes slacks and not paths, because the timer frees the paths
# of one search at the next.
proc summary_check {kind corner scope slack all_slack} {
  set check [dict get {max setup min hold} $kind]
  if {$scope eq "all"} {
    set timer_slack [worst_slack -corner $corner -$kind]
    if {abs($slack - $timer_slack) > 0.05} {
      return [format "the worst %s path at the %s corner has %.1f ps of slack, but the timer's worst slack is %.1f ps" \
        $check $corner $slack $timer_slack]
    }
  } elseif {$slack < $all_slack - 0.05} {
    return [format "the worst %s path (%s) at the %s corner has %.1f ps of slack, less than the %.1f ps over all endpoints" \
      $check $scope $corner $slack $all_slack]
  }
  return ""
}
