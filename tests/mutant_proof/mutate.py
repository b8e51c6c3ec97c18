#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4 or sys.argv[2] not in ("0", "1"):
    sys.exit("usage: mutate.py SOURCE 0|1 OUTPUT")
source, value, output = sys.argv[1:]
text = open(source).read()

# the counter's batch condition, as the mutant check names it
condition = "state == BATCH && cycle_count != 16'hFFFF"
if text.count(condition) != 1:
    sys.exit(f"mutate.py: '{condition}' is not found exactly once in {source}")
text = text.replace(condition, f"1'b{value} && cycle_count != 16'hFFFF")

text, renamed = re.subn(r"^module tci_batch_ctrl\b", "module tci_batch_ctrl_mutant", text, flags=re.M)
if renamed != 1:
    sys.exit(f"mutate.py: no module tci_batch_ctrl in {source}")

open(output, "w").write(text)
