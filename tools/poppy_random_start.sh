#!/bin/bash
# ============================================================================
# poppy_random_start.sh : reset run of the bench from random states
# ============================================================================

set -u
cd "$(dirname "$0")/.."

seeds=${*:-1 2 3}
out=build/random_start
mkdir -p "$out"

# File list, with the macro and cell models that the design list leaves out
design=designs/ssu_top.json
{
  ls rtl/macro/*.sv tb/cells/*.sv
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  cat tb/bench_files.txt
} > "$out/files.f" || exit 1

# Runs
failed=0
for seed in $seeds; do
  log=$out/resets_random_$seed.log
  poppy sim -f "$out/files.f" --top ssu_tb --seed "$seed" --threads 4 \
    --two-state=random:"$seed" --two-state-module ssu_top \
    +test=resets +seed="$seed" > "$log" 2>&1
  status=$?
  # The simulator's own closing notes follow the bench's last line
  last=$(grep -v -e '^- ' -e '^poppy: ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "random start $seed: pass"
  else
    echo "random start $seed: FAIL (exit $status, last line: $last), see $log"
    failed=1
  fi
done

exit $failed
