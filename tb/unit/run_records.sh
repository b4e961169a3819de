#!/usr/bin/env bash
# Builds and runs the unit test of the page request, fault, event and write units.
# An optional argument names another RTL folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/unit/records
rm -rf "$work"
mkdir -p "$work"

sources=(
  "$rtl/iqe_prq.sv"
  "$rtl/iqe_fault.sv"
  "$rtl/iqe_event.sv"
  "$rtl/iqe_axi_wr.sv"
  "$rtl/iqe_sram_64x256.sv"
  "$rtl/iqe_sram_128x64.sv"
  "$rtl/iqe_clock_gate.sv"
  "$root/tb/macros/fakeram7_64x256.sv"
  "$root/tb/macros/fakeram7_128x64.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/unit/records_tb.sv"
)

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module records_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "records test: build failed, see $work/build.log"
  exit 1
fi

# run
status=0
timeout 300 "$work/obj/Vrecords_tb" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "records test: simulation exited with $status"
  exit 1
fi

# verdict from the summary line, which must end the log
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ] || [ "$summary" != "$(grep -v '^- ' "$work/run.log" | tail -n 1)" ]; then
  echo "records test: no summary line at the end"
  exit 1
fi
read -r passed _ failed _ <<< "$summary"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
