"""Writes the static drop of one level for the hand-off from a sign-off run's folder.

For each supply net: the sign-off's verdict and text for the item drop/NET (limit, drop and worst instance), the
worst node of NET.voltage.csv with its instance, and the analysis log. Fails when the run has no ir check, a net has
no item, or a voltage file is missing or has no node.
"""
import csv
import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: handoff_drop.py SIGNOFF_RUN_DIR OUT")
run = Path(sys.argv[1])
report = json.loads((run / "report.json").read_text())
checks = report.get("checks", {})
ir = checks.get("ir") if isinstance(checks, dict) else None
if not ir:
    sys.exit(f"{run}/report.json has no ir check")

lines = [f"static drop of {report.get('top', report.get('name'))}, sign-off run in {run}, verdict of ir: {ir['status']}"]
for net in ("VDD", "VSS"):
    items = [item for item in ir.get("items", []) if item["name"] == f"drop/{net}"]
    if not items:
        sys.exit(f"no drop/{net} item in {run}/report.json")
    lines.append(f"{net}: {items[0]['status']}, {items[0]['text']}")
    with open(run / "ir" / f"{net}.voltage.csv", newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"no nodes in {run}/ir/{net}.voltage.csv")
    # VDD drops below the supply, VSS rises above zero: the worst node is the one furthest from its rail
    worst = min(rows, key=lambda row: float(row["Voltage"])) if net == "VDD" else \
        max(rows, key=lambda row: float(row["Voltage"]))
    lines.append(f"  worst node: {worst['Instance']}/{worst['Terminal']} on {worst['Layer']} at "
                 f"({worst['X location']}, {worst['Y location']}), {float(worst['Voltage']):.6f} V")
    lines.append("  " + (run / "ir" / f"{net}.log").read_text().strip().replace("\n", "\n  "))
for note in ir.get("notes", []):
    lines.append(f"note: {note}")
Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:5]))
