#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check one Murphi model or fault variant
# ============================================================================

set -uo pipefail

model=$1
out=$2
deadlock=$3
threads=$4

# Constants to set true, separated by commas. With an expected message the
# run must stop on it, otherwise it must finish with no error.
switches=${5:-}
expected=${6:-}

name=$(basename "$model" .m)
if [ -n "$switches" ]; then
  name=${name}_${switches//,/_}
fi
mkdir -p "$out"

# Variant source
cp "$model" "$out/$name.m"
for switch in ${switches//,/ }; do
  sed -i "s/^\( *$switch *\): false;/\1: true;/" "$out/$name.m"
  if ! grep -q "^ *$switch *: true;" "$out/$name.m"; then
    echo "FAIL $name: switch $switch not found in $model"
    exit 1
  fi
done

# Verifier
if ! rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --colour off \
     --output "$out/$name.c" "$out/$name.m"; then
  echo "FAIL $name: rumur could not translate the model"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
  echo "FAIL $name: the verifier did not compile"
  exit 1
fi

# Each run must finish within five minutes.
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
if [ -z "$summary" ]; then
  summary="no state count"
fi

if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: $summary, ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: exit $status, $summary, see $out/$name.log"
  exit 1
fi

if [ "$status" -eq 1 ] && grep -qF "$expected" "$out/$name.log"; then
  echo "PASS $name: fault found ($expected), $summary, ${seconds} s"
  exit 0
fi
echo "FAIL $name: exit $status without \"$expected\", $summary, see $out/$name.log"
exit 1
