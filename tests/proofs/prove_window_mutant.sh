#!/bin/bash
# ============================================================================
# prove_window_mutant.sh : window mutant against the original partition
# ============================================================================
#
# Usage: tests/proofs/prove_window_mutant.sh MUTATION.sed OUT_DIR
# Prints one PASS or FAIL line, and exits 0 only on PASS.

set -u
cd "$(dirname "$0")/../.."

mutation=${1:?mutation sed script}
out=${2:?output folder}
timeout_s=${PROOF_TIMEOUT:-600}
name=$(basename "$mutation" .sed)

fail() {
  echo "FAIL proof_mutant_window $name: $*"
  exit 1
}

for tool in yosys yosys-abc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "${PROOF_GATE_LIB:-}" ] || fail "clock gate Liberty '${PROOF_GATE_LIB:-}' not found"

rm -rf "$out"
mkdir -p "$out/src"

# Mutated copy, under its own module name
sed -f "$mutation" rtl/ssu_window.sv > "$out/src/ssu_window_mutant.sv" || fail "$mutation not applied"
grep -q '^module ssu_window_mutant #(' "$out/src/ssu_window_mutant.sv" || fail "$mutation does not rename the module"
changed=$(diff rtl/ssu_window.sv "$out/src/ssu_window_mutant.sv" | grep -c '^>')
[ "$changed" -ge 2 ] || fail "$mutation changes no line beside the module name"
diff rtl/ssu_window.sv "$out/src/ssu_window_mutant.sv" | grep '^>' | grep -v '^> module' | sed 's/^>  */  mutated: /'

# Sources, with the kit gate left as a Liberty cell
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ssu_channel.json) \
  || fail "designs/ssu_channel.json not read"
sources="rtl/macro/fakeregfile_128x64.sv tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv $rtl_files"
sources="$sources tests/proofs/window_mutant_check.sv"
for file in $sources; do
  [ -f "$file" ] || fail "$file not found"
  cp "$file" "$out/src/"
done
{ for file in $sources; do basename "$file"; done; echo ssu_window_mutant.sv; } > "$out/src/sources.txt"

start=$(date +%s)

# Model
PROOF_SOURCES="$out/src" PROOF_MODEL="$out/model.aig" \
  timeout "$timeout_s" yosys -q -l "$out/model.log" -y tests/proofs/window_mutant_model.py > /dev/null 2>&1
status=$?
grep -h -E '^(FAIL )?proof model' "$out/model.log" | sed 's/^/  /'
[ $status -eq 0 ] && [ -f "$out/model.aig" ] || fail "no model (yosys exit $status), see $out/model.log"

# A short search for a counterexample, then register correspondence, since
# dprove alone had no answer after ten minutes. The correspondence removes
# every register of a good mutant's model.
timeout "$timeout_s" yosys-abc -c "read_aiger $out/model.aig; fold; strash; print_stats; bmc3 -F 12 -T 60" \
  > "$out/abc.log" 2>&1
status=$?
if [ $status -eq 0 ] && ! grep -q 'asserted in frame' "$out/abc.log"; then
  timeout "$timeout_s" yosys-abc -c "read_aiger $out/model.aig; fold; strash; scorr; print_stats; dprove -v" \
    >> "$out/abc.log" 2>&1
  status=$?
fi
seconds=$(( $(date +%s) - start ))
grep -E 'i/o =|Networks are|asserted in frame|SATISFIABLE' "$out/abc.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/  /'

[ $status -eq 124 ] && fail "no answer within $timeout_s s"
if grep -q -E 'Networks are not equivalent|asserted in frame|^SATISFIABLE' "$out/abc.log"; then
  fail "counterexample, $seconds s, see $out/abc.log"
fi
if [ $status -eq 0 ] && grep -q -E 'Networks are equivalent|^UNSATISFIABLE' "$out/abc.log" \
   && ! grep -q 'UNDECIDED' "$out/abc.log"; then
  echo "PASS proof_mutant_window $name: outputs towards the rest of the partition equal in every cycle, $seconds s"
  exit 0
fi
fail "undecided (ABC exit $status), $seconds s, see $out/abc.log"
