#!/bin/bash
# ============================================================================
# poppy_bench_case.sh : one bench run on a changed copy of the RTL
# ============================================================================
#
# Usage: tools/poppy_bench_case.sh CASE.sed
# The case names the RTL file it changes ("# file:"), the bench run
# ("# run:") and the line the run must print ("# expect:", a regular
# expression). The run must
# fail, by its exit status or its BENCH FAIL verdict, and print that line.

set -u
cd "$(dirname "$0")/.."

case_file=${1:?case file}
name=$(basename "$case_file" .sed)
out=build/f4_checks/bench_cases/$name
mkdir -p "$out"

target=$(sed -n 's/^# file: *//p' "$case_file")
plusargs=$(sed -n 's/^# run: *//p' "$case_file")
expect=$(sed -n 's/^# expect: *//p' "$case_file")
if [ -z "$target" ] || [ ! -f "$target" ] || [ -z "$plusargs" ] || [ -z "$expect" ]; then
  echo "FAIL bench case $name: file, run or expected line missing in $case_file"
  exit 1
fi
sed -f "$case_file" "$target" > "$out/$(basename "$target")"
if cmp -s "$target" "$out/$(basename "$target")"; then
  echo "FAIL bench case $name: $case_file leaves $target unchanged"
  exit 1
fi

rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/ssu_top.json) \
  || { echo "FAIL bench case $name: designs/ssu_top.json not read"; exit 1; }
bench_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/ssu_top.json) \
  || { echo "FAIL bench case $name: bench files not read"; exit 1; }
{
  ls rtl/macro/*.sv tb/cells/*.sv
  echo "$rtl_files" | sed "s|^$target\$|$out/$(basename "$target")|"
  echo "$bench_files"
} > "$out/files.f"

# shellcheck disable=SC2086
poppy sim -f "$out/files.f" --top ssu_tb --seed 1 --threads 4 $plusargs > "$out/run.log" 2>&1
status=$?
if [ $status -eq 0 ] && ! grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "FAIL bench case $name: the run passed on the changed RTL"
  exit 1
fi
if ! grep -q -E "$expect" "$out/run.log"; then
  echo "FAIL bench case $name: no line '$expect' (exit $status), see $out/run.log"
  exit 1
fi
echo "PASS bench case $name: $(grep -m 1 -E "$expect" "$out/run.log")"
