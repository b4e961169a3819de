#!/bin/sh
# Usage: check_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
set -eu

model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-600}
mkdir -p "$build"

# Configuration
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
done

# A part left idle never reaches its own covers, and an unreached cover
# stops the verifier before the deadlock search, so counterexample runs drop
# the covers.
if [ "${MODEL_COVERS:-on}" = off ]; then
  awk '/^ *cover "/ { skip = 1 } skip { if (/;$/) skip = 0; next } { print }' \
    "$source" > "$source.tmp"
  mv "$source.tmp" "$source"
fi

# Verifier
rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$build/$name.c" "$source"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

# Run
log="$build/$name.log"
start=$(date +%s)
result=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || result=$?
seconds=$(($(date +%s) - start))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log")
summary="${states:-no} states in $seconds s"

# Verdict
if [ "$result" -eq 124 ]; then
  echo "$name: FAIL, no answer within $limit s ($log)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$result" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS, $summary"
    exit 0
  fi
  echo "$name: FAIL, $summary ($log)"
  grep -m 1 -A 2 "error trace for" "$log" || true
  grep "not hit" "$log" || true
  exit 1
fi
if [ "$result" -ne 0 ] && grep -q "error(s) found" "$log" \
   && grep -q -F -- "$expect" "$log"; then
  echo "$name: counterexample as expected, $summary"
  exit 0
fi
echo "$name: FAIL, expected a counterexample for \"$expect\", $summary ($log)"
exit 1
