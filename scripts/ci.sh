#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
export HOME=${HOME:-/tmp}

# Function checks of both levels, mutants over the whole RTL, coverage of
# each level's runs
function_checks() {
  signoff run signoff/ssu_top.toml --only lock,design,bench,mutants,coverage -j 7 --out build/signoff/ci_top &&
  signoff run signoff/ssu_channel.toml --only lock,design,bench,coverage -j 7 --out build/signoff/ci_channel &&
  make bench-cases
}

# Partition through global placement, its equivalence, and early sign-off
partition_flow() {
  make synth-channel &&
  make place-channel &&
  make equiv-channel &&
  signoff run signoff/ssu_channel.toml --early build/ssu_channel/place/ssu_channel.def \
    --out build/signoff/ci_early_channel
}

# Top synthesis and early sign-off on its netlist
top_flow() {
  make synth-top &&
  signoff run signoff/ssu_top.toml --early build/ssu_top/synth/ssu_top.v \
    --out build/signoff/ci_early_top
}

function_checks > "$log_dir/function.log" 2>&1 &
function_pid=$!
partition_flow > "$log_dir/partition.log" 2>&1 &
partition_pid=$!
top_flow > "$log_dir/top.log" 2>&1 &
top_pid=$!

passed=0
failed=0
for job in function:$function_pid partition:$partition_pid top:$top_pid; do
  name=${job%%:*}
  if wait "${job##*:}"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
  grep -E '^(PASS|FAIL|SIGNOFF|FIGURE|figures:)|check_floorplan|[0-9]+ passed' "$log_dir/$name.log" | sed 's/^/  /'
  if [ "$name" != function ] && ! grep -q . "$log_dir/$name.log"; then
    echo "  (empty log)"
  fi
done

for name in function partition top; do
  if grep -q 'SIGNOFF FAIL\|SIGNOFF ERROR' "$log_dir/$name.log"; then
    tail -40 "$log_dir/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
