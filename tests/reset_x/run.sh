#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/reset_x}
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in python3 iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "reset_x: $tool not found" >&2; exit 1; }
done

# rtl file list
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "reset_x: no rtl files in design.json" >&2
  exit 1
fi

# the bench goes first so that its timescale covers the design
cd "$root"
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  "$here/reset_x_tb.sv" "${rtl[@]}" tb/models/*.sv "$here/icg_model.v"

vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"

last=$(tail -n 1 "$out/reset_x.log")
if [[ ! "$last" =~ ^reset_x:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  [[ "$last" == reset_x:* ]] || echo "reset_x: no summary line from the simulation" >&2
  exit 1
fi
