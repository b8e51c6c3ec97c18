import sys

import klayout.db as db

TOP = "tci_top"
EXPECTED = {"tci_part": 4, "fakeram_256x128": 16, "fakeram7_64x256": 2}

if len(sys.argv) != 2:
    sys.exit("usage: check_top_gds.py GDS")
path = sys.argv[1]
layout = db.Layout()
layout.read(path)

# one top cell
failures = 0
tops = layout.top_cells()
names = ", ".join(cell.name for cell in tops)
ok = len(tops) == 1 and tops[0].name == TOP
print(f"{'PASS' if ok else 'FAIL'} {'top cell':<16} {names or 'none'}, expected {TOP} alone")
failures += not ok

# Copies are counted down from the top, an array as all its members, so that an SRAM inside the partition counts
# once for every placement of the partition.
copies = {}
if len(tops) == 1:
    top_index = tops[0].cell_index()
    copies[top_index] = 1
    for index in layout.each_cell_top_down():
        above = copies.get(index, 0)
        if not above:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + above * instance.cell_inst.size()

for name, expected in EXPECTED.items():
    cell = layout.cell(name)
    found = 0
    if cell is not None and len(tops) == 1 and cell.cell_index() != top_index:
        found = copies.get(cell.cell_index(), 0)
    ok = found == expected
    print(f"{'PASS' if ok else 'FAIL'} {name:<16} {found} placed, expected {expected}")
    failures += not ok

if failures:
    print(f"top GDS check: {failures} failed in {path}")
    sys.exit(1)
print(f"top GDS check: all passed in {path}")
