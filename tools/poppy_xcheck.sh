#!/bin/bash
# ============================================================================
# poppy_xcheck.sh : four-state control output check after reset
# ============================================================================
#
# Usage: tools/poppy_xcheck.sh [CASE.sed]
# A case is a sed script for one RTL file, named on its "# file:" line. The
# run then uses a changed copy of the RTL and is expected to fail.

set -u
cd "$(dirname "$0")/.."

out=build/f4_checks/xcheck
case_file=${1:-}
partition_netlist=${XCHECK_PARTITION_NETLIST:-build/ssu_channel/final/ssu_channel.v}
mkdir -p "$out"

# RTL list, or a changed copy of it
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/ssu_top.json) \
  || { echo "FAIL xcheck: designs/ssu_top.json not read"; exit 1; }
if [ -n "$case_file" ]; then
  target=$(sed -n 's/^# file: *//p' "$case_file")
  if [ -z "$target" ] || [ ! -f "$target" ]; then
    echo "FAIL xcheck: $case_file names no RTL file"
    exit 1
  fi
  out=$out/case_$(basename "$case_file" .sed)
  mkdir -p "$out"
  sed -f "$case_file" "$target" > "$out/$(basename "$target")"
  if cmp -s "$target" "$out/$(basename "$target")"; then
    echo "FAIL xcheck: $case_file leaves $target unchanged"
    exit 1
  fi
  rtl_files=$(echo "$rtl_files" | sed "s|^$target\$|$out/$(basename "$target")|")
fi
{
  ls rtl/macro/*.sv tb/cells/*.sv
  echo "$rtl_files"
  echo tb/ssu_xcheck_tb.sv
} > "$out/rtl.f"

# One run. The testbench prints XCHECK PASS or XCHECK FAIL as its last line,
# before the simulator's own closing notes.
failed=0
run() {
  local name=$1
  shift
  local log=$out/$name.log
  poppy sim "$@" --top ssu_xcheck_tb --seed 1 --threads 4 > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ "$last" == "XCHECK PASS"* ]]; then
    echo "  $name: ${last#XCHECK }"
  else
    echo "  $name: failed (exit $status, ${last:-no verdict}), see $log"
    grep -m 5 -E 'xcheck:|[Ee]rror' "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

run rtl_func  -f "$out/rtl.f" +mode=func
run rtl_shift -f "$out/rtl.f" +mode=shift

# The partition's final netlist, with cells modelled from the kit's Liberty.
# In shift, the outputs are checked once as many zeros as the partition has
# scan flops have been shifted in.
if [ -z "$case_file" ]; then
  if [ ! -f "$partition_netlist" ]; then
    echo "  partition: $partition_netlist not found"
    failed=$((failed + 1))
  elif ! python3 scripts/netlist.py models "$out/cells" rtl/macro/fakeregfile_128x64.sv \
         "$partition_netlist" > "$out/cells.f"; then
    echo "  partition: no cell models"
    failed=$((failed + 1))
  else
    {
      cat "$out/cells.f"
      echo rtl/macro/fakeregfile_128x64.sv
      echo "$partition_netlist"
      echo tb/ssu_xcheck_tb.sv
    } > "$out/partition.f"
    run partition_func  -f "$out/partition.f" -DXCHECK_PARTITION -nospecify +mode=func
    flops=$(grep -c '^ *SDF' "$partition_netlist")
    run partition_shift -f "$out/partition.f" -DXCHECK_PARTITION -nospecify +mode=shift \
      +idle=$((flops + 200)) +flush=$flops
  fi
fi

if [ $failed -eq 0 ]; then
  echo "PASS xcheck: no unknown control output after reset in any run"
else
  echo "FAIL xcheck: $failed runs with unknown control outputs or no verdict"
fi
[ $failed -eq 0 ]
