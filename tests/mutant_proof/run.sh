#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/mutant_proof}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in python3 sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "mutant_proof: $tool not found" >&2; exit 1; }
done

# mutated copies, never kept beside the design
cd "$root"
python3 "$here/mutate.py" rtl/tci_batch_ctrl.sv 1 "$out/stuck_at_1.sv"
python3 "$here/mutate.py" rtl/tci_batch_ctrl.sv 0 "$out/stuck_at_0.sv"
export MUTANT_DIR=$out

passed=0
failed=0

# sby exits with 0 for a proof and 2 for a counterexample. Any other code is an error, a time-out or an undecided run.
check() {
  local task=$1 expected=$2 status=0
  sby -f --prefix "$out/run" "$here/mutant_proof.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
  if [ "$expected" = pass ] && [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$out/$task.log"; then
    echo "mutant_proof: $task proved"
    passed=$((passed + 1))
  elif [ "$expected" = fail ] && [ "$status" -eq 2 ] &&
       grep -q "failed assertion batch_ctrl_miter.cycles_equal" "$out/$task.log"; then
    echo "mutant_proof: $task fails as expected, BATCH_CYCLES differs"
    passed=$((passed + 1))
  else
    echo "mutant_proof: $task expected to $expected, sby exit code $status, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

check proof pass
check control fail
check open_done fail

echo "mutant_proof: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
