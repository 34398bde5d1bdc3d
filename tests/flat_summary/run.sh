#!/bin/bash
set -u

work=${1:-}
if [ -z "$work" ]; then
  echo "flat summary: no work folder given"
  exit 2
fi
mkdir -p "$work" || exit 2

# INPUTS
if [ -z "${CELL_LIBERTY:-}" ]; then
  echo "flat summary: CELL_LIBERTY is not set"
  exit 2
fi
for file in tests/flat_summary/summary.tcl tests/flat_summary/two_clocks.v tests/flat_summary/two_clocks.sdc \
  scripts/worst_paths.tcl $CELL_LIBERTY; do
  if [ ! -r "$file" ]; then
    echo "flat summary: no file $file"
    exit 2
  fi
done
if ! command -v sta > /dev/null; then
  echo "flat summary: no timer (sta) on the path"
  exit 2
fi

# run_case NAME SELECTION KINDS
# Leaves the timer's exit status in status and its output in WORK_FOLDER/NAME.log.
run_case() {
  SUMMARY_SELECTION=$2 SUMMARY_KINDS=$3 timeout 600 sta -no_splash -exit -threads 1 \
    tests/flat_summary/summary.tcl > "$work/$1.log" 2>&1
  status=$?
}

# field LOG LABEL COLUMN
field() {
  awk -v label="$2" -v column="$3" '$1 == label { print $column; exit }' "$1"
}

# LEAST SLACK
# Every check passes, and the summary names the paths that the fixture was
# built around, at the timer's own worst slack.
run_case least_slack least_slack "max min"
log=$work/least_slack.log
if [ "$status" != 0 ] || ! grep -q "^summary checked with the least_slack selection$" "$log"; then
  grep -v "^Warning" "$log" | tail -n 5
  echo "flat summary: FAILED, the least-slack selection did not pass (exit $status, see $log)"
  exit 1
fi
declare -A timer_slack
for kind in max min; do
  first=$(field "$log" groups_$kind 4)
  timer=$(field "$log" groups_$kind 6)
  if [ -z "$first" ] || [ -z "$timer" ]; then
    echo "flat summary: FAILED, no groups_$kind line in $log"
    exit 1
  fi
  if [ "$first" = "$timer" ]; then
    echo "flat summary: FAILED, the first path group holds the worst $kind path, so the fixture tests nothing"
    exit 1
  fi
  timer_slack[$kind]=$timer
done
setup=$(grep "^worst_setup_all_slow_ps " "$log")
hold=$(grep "^worst_hold_all_slow_ps " "$log")
if [ "$(echo "$setup" | awk '{ print $2, $5 }')" != "${timer_slack[max]} b1/D" ] \
  || [ "$(echo "$hold" | awk '{ print $2, $5 }')" != "${timer_slack[min]} b2/D" ]; then
  printf '%s\n%s\n' "$setup" "$hold"
  echo "flat summary: FAILED, the summary does not name b1/D at ${timer_slack[max]} ps and b2/D at ${timer_slack[min]} ps (see $log)"
  exit 1
fi

# FIRST GROUP
# The old selection must be refused by the cross-check, once for setup and
# once for hold, and for no other reason.
for pair in max:setup min:hold; do
  kind=${pair%:*}
  check=${pair#*:}
  run_case first_group_$check first_group $kind
  log=$work/first_group_$check.log
  expected="^Error: the worst $check path at the slow corner has [-0-9.]* ps of slack, but the timer's worst slack is [-0-9.]* ps$"
  if [ "$status" != 1 ] || [ "$(grep -c '^Error' "$log")" != 1 ] || ! grep -q "$expected" "$log"; then
    grep -v "^Warning" "$log" | tail -n 5
    echo "flat summary: FAILED, the first-group selection was not refused for $check as it must be (exit $status, see $log)"
    exit 1
  fi
done

echo "flat summary: passed, least slack finds b1/D at ${timer_slack[max]} ps and b2/D at ${timer_slack[min]} ps, and the first-group selection fails the cross-check for setup and hold"
