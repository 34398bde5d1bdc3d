#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
cd "$root"
mkdir -p "$build"

sources=(rtl/mxu_pkg.sv)
for file in rtl/*.sv rtl/macros/*.sv; do
  [ "$file" = rtl/mxu_pkg.sv ] || sources+=("$file")
done
sources+=(sim/cells/ICGx1_ASAP7_75t_L.v tb/mxu_tb.sv)

start=$(date +%s.%N)
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module mxu_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "bench build failed"
  exit 1
}
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# every run unless some are named, as in: scripts/run_bench.sh "+test=gaps +seed=5"
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=specials" "+test=backpressure +seed=3" "+test=gaps +seed=5"
        "+test=scaleload" "+test=fiverow" "+test=core_reset" "+test=ring_reset" "+test=malformed"
        "+test=ring" "+test=groupswitch" "+test=scan_reset")
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vmxu_tb" $run +period_ns=1.25 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-4s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
