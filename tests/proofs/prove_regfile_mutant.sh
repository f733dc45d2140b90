#!/bin/bash
# ============================================================================
# prove_regfile_mutant.sh : register file mutant against the original wrapper
# ============================================================================
#
# Usage: tests/proofs/prove_regfile_mutant.sh MUTATION.sed OUT_DIR
# Prints one PASS or FAIL line, and exits 0 only on PASS.

set -u
cd "$(dirname "$0")/../.."

mutation=${1:?mutation sed script}
out=${2:?output folder}
timeout_s=${PROOF_TIMEOUT:-600}
name=$(basename "$mutation" .sed)
export YOSYS_MAX_THREADS=${YOSYS_MAX_THREADS:-2}

fail() {
  echo "FAIL proof_regfile_mutant $name: $*"
  exit 1
}

for tool in yosys yosys-abc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$mutation" ] || fail "$mutation not found"

rm -rf "$out"
mkdir -p "$out/src"

# Mutated copy, under its own module name
sed -f "$mutation" rtl/ssu_regfile_128x64.sv > "$out/src/ssu_regfile_128x64_mutant.sv" || fail "$mutation not applied"
grep -q '^module ssu_regfile_128x64_mutant (' "$out/src/ssu_regfile_128x64_mutant.sv" \
  || fail "$mutation does not rename the module"
changed=$(diff rtl/ssu_regfile_128x64.sv "$out/src/ssu_regfile_128x64_mutant.sv" | grep -c '^>')
[ "$changed" -ge 2 ] || fail "$mutation changes no line beside the module name"
diff rtl/ssu_regfile_128x64.sv "$out/src/ssu_regfile_128x64_mutant.sv" | grep '^>' | grep -v '^> module' \
  | sed 's/^>  */  mutated: /'

# Sources, with the kit gate as its simulation model
sources="rtl/macro/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/ssu_clock_gate.sv rtl/ssu_regfile_128x64.sv"
for file in $sources; do
  [ -f "$file" ] || fail "$file not found"
  cp "$file" "$out/src/"
done
{ for file in $sources; do basename "$file"; done; echo ssu_regfile_128x64_mutant.sv; } > "$out/src/sources.txt"

start=$(date +%s)

# Model
PROOF_SOURCES="$out/src" PROOF_MODEL="$out/model.aig" \
  timeout "$timeout_s" yosys -q -l "$out/model.log" -y tests/proofs/regfile_mutant_model.py > "$out/model.out" 2>&1
status=$?
grep -h -E '^(FAIL )?proof model' "$out/model.out" | sed 's/^/  /'
[ $status -eq 0 ] && [ -f "$out/model.aig" ] || fail "no model (yosys exit $status), see $out/model.log"

# A short search for a counterexample, then register correspondence and
# dprove. The classic scorr takes four times as long on this model.
timeout "$timeout_s" yosys-abc -c "read_aiger $out/model.aig; fold; strash; print_stats; bmc3 -F 12 -T 60" \
  > "$out/abc.log" 2>&1
status=$?
if [ $status -eq 0 ] && ! grep -q 'asserted in frame' "$out/abc.log"; then
  timeout "$timeout_s" yosys-abc -c "read_aiger $out/model.aig; fold; strash; &get -n; &scorr; &put; print_stats; dprove -v" \
    >> "$out/abc.log" 2>&1
  status=$?
fi
seconds=$(( $(date +%s) - start ))
sed -i 's/\x1b\[[0-9;]*m//g' "$out/abc.log"
grep -i -E 'i/o =|networks are|asserted in frame|satisfiable' "$out/abc.log" | sed 's/^/  /'

[ $status -eq 124 ] && fail "no answer within $timeout_s s"
if grep -q -i -E 'networks are not equivalent|asserted in frame|^SATISFIABLE' "$out/abc.log"; then
  fail "counterexample, $seconds s, see $out/abc.log"
fi
if [ $status -eq 0 ] && grep -q -E 'Networks are equivalent|^UNSATISFIABLE' "$out/abc.log" \
   && ! grep -q -i 'undecided' "$out/abc.log"; then
  echo "PASS proof_regfile_mutant $name: read_data equal at every step in func mode, $seconds s"
  exit 0
fi
fail "undecided (ABC exit $status), $seconds s, see $out/abc.log"
