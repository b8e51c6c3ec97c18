#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/lane_proof}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in git python3 sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "lane_proof: $tool not found" >&2; exit 1; }
done

# Release 1.2's lane, from its commit, renamed beside this tree's. The control is this tree's lane with the reset of
# next_valid left out, which the proof must find.
cd "$root"
git show 193e1f0:rtl/tci_lane.sv > "$out/release.sv" \
  || { echo "lane_proof: release 1.2's commit 193e1f0 is not in this clone" >&2; exit 1; }
python3 - "$out" <<'PYTHON'
import re
import sys

out = sys.argv[1]
text, count = re.subn(r"^module tci_lane\b", "module tci_lane_release", open(f"{out}/release.sv").read(), flags=re.M)
if count != 1:
    sys.exit("lane_proof: no module tci_lane in release 1.2's lane")
open(f"{out}/tci_lane_release.sv", "w").write(text)

line = "        walk_next.next_valid = 1'b0;\n"
text = open("rtl/tci_lane.sv").read()
if text.count(line) != 1:
    sys.exit("lane_proof: the reset of next_valid is not found exactly once in rtl/tci_lane.sv")
open(f"{out}/tci_lane_control.sv", "w").write(text.replace(line, ""))
PYTHON
export LANE_PROOF_DIR=$out

passed=0
failed=0

# sby exits with 0 for a proof and 2 for a counterexample. Any other code is an error, a time-out or an undecided run.
check() {
  local task=$1 expected=$2 status=0
  sby -f --prefix "$out/run" "$here/lane_proof.sby" "$task" > "$out/$task.log" 2>&1 || status=$?
  if [ "$expected" = pass ] && [ "$status" -eq 0 ] && grep -q "DONE (PASS" "$out/$task.log"; then
    echo "lane_proof: $task proved"
    passed=$((passed + 1))
  elif [ "$expected" = fail ] && [ "$status" -eq 2 ] && grep -q "failed assertion lane_miter" "$out/$task.log"; then
    echo "lane_proof: $task fails as expected"
    passed=$((passed + 1))
  else
    echo "lane_proof: $task expected to $expected, sby exit code $status, see $out/$task.log"
    failed=$((failed + 1))
  fi
}

for lane in 0 1 2 3 4 5 6 7; do
  check lane$lane pass
done
check control fail

echo "lane_proof: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
