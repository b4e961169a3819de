#!/bin/sh
# Build the testbench and run the cases that design.json lists, or the plusargs given
set -u
cd "$(dirname "$0")/.."

build=build/tb
sim=0
seed=1
period=0.909
runs=""
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) sim=1 ;;
    --seed) shift; seed="$1" ;;
    *) runs="$runs
$1" ;;
  esac
  shift
done
if [ -z "$runs" ]; then
  runs=$(python3 scripts/design_files.py plusargs)
  if [ "$sim" = 1 ]; then
    runs=$(echo "$runs" | head -n 1)
  fi
fi

mkdir -p "$build"
files="$build/files.f"
{
  ls rtl/*.sv tb/macros/*.sv tb/cells/*.sv
  echo tb/iqe_tb_pkg.sv
  ls tb/iqe_tb_*.sv | grep -v iqe_tb_pkg.sv
  echo tb/buxton_iqe_tb.sv
} > "$files"

passed=0
failed=0

# Four-state simulator, through the command that tools/ holds; one run unless more are given
if [ "$sim" = 1 ]; then
  echo "$runs" | while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    command=$(printf 'include tools/tools.mk\nshow:\n\t@echo $(call SIM_RUN,%s,buxton_iqe_tb,--seed %s %s +period_ns=%s)\n' \
      "$files" "$seed" "$plusargs" "$period" | make -s -f -)
    start=$(date +%s.%N)
    $command < /dev/null > "$build/sim_$name.log" 2>&1
    end=$(date +%s.%N)
    if grep -q "^BENCH PASS" "$build/sim_$name.log" && ! grep -q "BENCH FAIL" "$build/sim_$name.log"; then
      echo "pass $name $(echo "$end - $start" | bc) s"
      echo pass >> "$build/sim_results"
    else
      echo "FAIL $name: $build/sim_$name.log"
      echo fail >> "$build/sim_results"
    fi
  done
  passed=$(grep -c pass "$build/sim_results" 2>/dev/null || true)
  failed=$(grep -c fail "$build/sim_results" 2>/dev/null || true)
  rm -f "$build/sim_results"
  echo "$passed passed, $failed failed"
  [ "$failed" = 0 ]
  exit $?
fi

# Verilator
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module buxton_iqe_tb --Mdir "$build/obj" -o buxton_iqe_tb -f "$files" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/buxton_iqe_tb" ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed (the bench did not build)"
  exit 1
fi

rm -f "$build/results"
echo "$runs" | while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/buxton_iqe_tb" $plusargs +period_ns=$period < /dev/null > "$build/$name.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  figures=$(grep '^FIGURE' "$build/$name.log" | cut -d' ' -f2- | tr '\n' ' ')
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    echo "pass $name $seconds s $figures"
    echo pass >> "$build/results"
  else
    echo "FAIL $name $seconds s: $(grep -m 1 'BENCH FAIL cycle' "$build/$name.log")"
    echo fail >> "$build/results"
  fi
done
passed=$(grep -c pass "$build/results" 2>/dev/null || true)
failed=$(grep -c fail "$build/results" 2>/dev/null || true)
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
