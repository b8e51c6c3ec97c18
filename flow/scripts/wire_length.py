#!/usr/bin/env python3
import re
import sys

# Routed length of the signal nets in a DEF's NETS section: the sum of the Manhattan steps between consecutive points
# of each ROUTED or NEW path. Patches (RECT) and vias add no length.
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_length(text):
    total = 0
    for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        path = re.sub(r"RECT\s*\([^)]*\)", "", path.split(";")[0])
        x = y = None
        for match in POINT.finditer(path):
            new_x = x if match.group(1) == "*" else int(match.group(1))
            new_y = y if match.group(2) == "*" else int(match.group(2))
            if x is not None:
                total += abs(new_x - x) + abs(new_y - y)
            x, y = new_x, new_y
    return total


def main(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]
    total = sum(net_length(net) for net in nets)
    print(f"wire length {total / units:.1f} um in {len(nets)} nets")


if __name__ == "__main__":
    main(sys.argv[1])
