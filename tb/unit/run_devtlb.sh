#!/usr/bin/env bash
# Builds and runs the scoreboard, wait and ATS issue unit test at the smallest, planned and largest size.
# An optional argument names another RTL folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=${WORK:-$root/build/unit/devtlb}
sizes=${SIZES:-"48 128 160"}
rm -rf "$work"
mkdir -p "$work"

sources=(
  "$rtl/iqe_first_set.sv"
  "$rtl/iqe_scoreboard.sv"
  "$rtl/iqe_ats_issue.sv"
  "$rtl/iqe_wait.sv"
  "$rtl/iqe_sram_256x64.sv"
  "$rtl/iqe_clock_gate.sv"
  "$root/tb/macros/fakeram_256x64.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/unit/devtlb_tb.sv"
)

total_passed=0
total_failed=0
for size in $sizes; do
  # build
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 -GSB_ENTRIES="$size" \
      --top-module devtlb_tb -Mdir "$work/obj_$size" "${sources[@]}" > "$work/build_$size.log" 2>&1; then
    tail -n 30 "$work/build_$size.log"
    echo "devtlb test: build failed at $size entries, see $work/build_$size.log"
    exit 1
  fi

  # run
  status=0
  timeout 600 "$work/obj_$size/Vdevtlb_tb" > "$work/run_$size.log" 2>&1 || status=$?
  grep -v '^- ' "$work/run_$size.log" | sed "s/^/$size entries: /"
  if [ "$status" -ne 0 ]; then
    echo "devtlb test: simulation exited with $status at $size entries"
    exit 1
  fi
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run_$size.log" | tail -n 1 || true)
  if [ -z "$summary" ]; then
    echo "devtlb test: no summary line at $size entries"
    exit 1
  fi
  read -r passed _ failed _ <<< "$summary"
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
if [ "$total_failed" -ne 0 ] || [ "$total_passed" -eq 0 ]; then
  exit 1
fi
