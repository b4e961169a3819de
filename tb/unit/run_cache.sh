#!/usr/bin/env bash
# Builds and runs the cache unit test. An optional argument names another RTL folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/unit/cache
rm -rf "$work"
mkdir -p "$work"

sources=(
  "$rtl/iqe_sram_256x128.sv"
  "$rtl/iqe_sram_256x64.sv"
  "$rtl/iqe_sram_256x34.sv"
  "$rtl/iqe_ctx_cache.sv"
  "$rtl/iqe_pasid_cache.sv"
  "$rtl/iqe_lookup_port.sv"
  "$root/tb/macros/fakeram_256x128.sv"
  "$root/tb/macros/fakeram_256x64.sv"
  "$root/tb/macros/fakeram7_256x34.sv"
  "$root/tb/unit/cache_tb.sv"
)

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
    --top-module cache_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 30 "$work/build.log"
  echo "cache test: build failed, see $work/build.log"
  exit 1
fi

# run
status=0
timeout 600 "$work/obj/Vcache_tb" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "cache test: simulation exited with $status"
  exit 1
fi

# verdict from the last line alone
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ] || [ "$summary" != "$(grep -v '^- ' "$work/run.log" | tail -n 1)" ]; then
  echo "cache test: no summary line at the end"
  exit 1
fi
read -r passed _ failed _ <<< "$summary"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
