#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:?usage: $0 FOLDER [--corrected]}
mode=${2:-bad}

fail() {
  echo "lost window check FAILED: $1"
  exit 1
}

# SOURCES
# Release 1.2's bench with the old wait in reset_both, or as it stands with --corrected.
if [ -e "$folder" ] && [ -n "$(ls -A "$folder")" ]; then
  fail "$folder is not empty, give a new folder"
fi
mkdir -p "$folder" || fail "cannot make $folder"
folder=$(cd "$folder" && pwd)
cp -r "$root/rtl" "$root/tb" "$root/model" "$folder/" || fail "cannot copy the sources to $folder"
for patch_file in "$root"/eco/*.patch; do
  patch -s -p1 -d "$folder" --no-backup-if-mismatch < "$patch_file" || fail "$(basename "$patch_file") does not apply"
done
if [ "$mode" != --corrected ]; then
  patch -s -p1 -d "$folder" --no-backup-if-mismatch < "$root/tests/bench/old_wait.patch" \
    || fail "old_wait.patch does not apply"
fi

# BUILD
sources=("$folder/rtl/mxu_pkg.sv")
for file in "$folder"/rtl/*.sv "$folder"/rtl/macros/*.sv; do
  [ "$file" = "$folder/rtl/mxu_pkg.sv" ] || sources+=("$file")
done
sources+=("$root/sim/cells/ICGx1_ASAP7_75t_L.v" "$folder/tb/mxu_tb.sv")
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module mxu_tb -Mdir "$folder/obj" "${sources[@]}" > "$folder/build.log" 2>&1 \
  || fail "the bench did not build (see $folder/build.log)"
[ -x "$folder/obj/Vmxu_tb" ] || fail "no bench binary in $folder/obj"

# RUN
log=$folder/ring.log
cd "$root" || fail "cannot enter $root"
timeout 600 "$folder/obj/Vmxu_tb" +test=ring +period_ns=1.111 > "$log" 2>&1
status=$?
[ -s "$log" ] || fail "no log from the ring run (exit $status)"
message=$(grep -m 1 "BENCH FAIL: packet .* meant to be served was presented at .*, inside the lost window" "$log")
verdict=$(grep -v '^- ' "$log" | tail -1)

if [ "$mode" = --corrected ]; then
  [ -z "$message" ] || fail "the corrected bench reports a packet in the lost window: $message"
  [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log" \
    || fail "the corrected bench's ring run did not pass: $(grep -m 1 "BENCH FAIL\|%Error" "$log" || echo "$verdict")"
  echo "lost window check passed: the corrected bench's ring run at 1.111 ns passes with no packet in the lost window"
  exit 0
fi
[ "$status" = 124 ] && fail "the ring run timed out"
[ "$verdict" != "BENCH PASS" ] || fail "the ring run passed with the old wait in reset_both"
[ -n "$message" ] || fail "the ring run failed without the lost window message: $(grep -m 1 "BENCH FAIL\|%Error" "$log" || echo "$verdict")"
echo "lost window check passed: $message"
