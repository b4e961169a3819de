#!/usr/bin/env bash
# Builds and runs the register file and reset unit test. An optional argument names another RTL folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/unit/regs
rm -rf "$work"
mkdir -p "$work"

sources=(
  "$rtl/iqe_regs.sv"
  "$rtl/iqe_reset_ctl.sv"
  "$rtl/iqe_reset_sync.sv"
  "$rtl/iqe_clk_div.sv"
  "$rtl/iqe_clock_gate.sv"
  "$root"/tb/cells/*.sv
  "$root/tb/unit/regs_tb.sv"
)

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module regs_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "regs test: build failed, see $work/build.log"
  exit 1
fi

# run
status=0
timeout 600 "$work/obj/Vregs_tb" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "regs test: simulation exited with $status"
  exit 1
fi

# verdict from the last line alone
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ] || [ "$summary" != "$(grep -v '^- ' "$work/run.log" | tail -n 1)" ]; then
  echo "regs test: no summary line at the end"
  exit 1
fi
read -r passed _ failed _ <<< "$summary"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
